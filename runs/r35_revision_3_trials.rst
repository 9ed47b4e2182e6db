..  ============================================================================
..  r35_revision_3_trials.rst : event time trials and first layouts
..  ============================================================================

===================================================
R35: revision 3, event time trials and first layouts
===================================================

1 Event time of revision 2
==========================

Revision 2's RTL (release 1.3) and the six-lane derivative's (release 1.4)
were run in the simulator with the testbench's workload run, at full rate
on both input ports and seed_ready high throughout. The runs judge every
trailer interval, as the testbench from the lock now does. The track case
used here was a first form of the case that revision 3's testbench adds,
written with three seeds (11, 12 and 13) of six events each.

========================= ================================ ================================
Case                      Five lanes (bound 6,240)          Six lanes (bound 5,200)
========================= ================================ ================================
reference, 3 intervals    6,113, 6,298, 6,203              5,038, 5,179, 5,067
track, 15 intervals       6,075 to 6,766, 13 over           4,949 to 5,750, 11 over
========================= ================================ ================================

The mean of the reference case's intervals, which the testbench judged
before, was 6,205 cycles at five lanes and 5,095 at six, and hid the
interval of 6,298 cycles. Release 1.3 therefore misses the bound on its own
case, and release 1.4 meets it on the reference case but not on the track
case.

2 Trials of the lane
====================

Each trial changed a copy of revision 2's RTL and ran the same cases. The
table gives the longest interval of the reference case and of the three
track cases. The deal column tells whether the deal restarts at lane 0 in
each window (restart) or runs on from window to window (running). The cut
column tells whether the stall counts every item in S1 and S2 (all) or only
those that passed their stage's cut (passed).

===== ======= ====== ========= ============== ============= ================ ================
Depth Deal    Cut    Lanes     Reference      Track         Bound            Verdict
===== ======= ====== ========= ============== ============= ================ ================
8     restart all    5         6,298          6,766         6,240            over
12    restart all    5         5,253          5,516         6,240            within
16    restart all    5         5,192          5,311         6,240            within
8     running all    5         6,309          6,736         6,240            over
8     running passed 5         5,849          6,407         6,240            over
10    running passed 5         5,358          5,666         6,240            within
12    running passed 5         5,200          5,403         6,240            within
8     restart all    6         5,179          5,750         5,200            over
12    restart all    6         4,177          4,539         5,200            within
16    restart all    6         3,962          4,401         5,200            within
8     running passed 6         4,840          5,426         5,200            over
10    running passed 6         4,279          4,624         5,200            within
12    running passed 6         3,967          4,340         5,200            within
12    restart passed 7         4,063          4,537         4,457            over
10    running passed 7         4,185          4,379         4,457            1.8% margin
12    running passed 7         3,944          4,137         4,457            within
10    running passed 8         3,370          3,767         3,900            3.4% margin
12    running passed 8         3,148          3,624         3,900            within
===== ======= ====== ========= ============== ============= ================ ================

Depth is the lever that matters most. Counting only the items that passed
their cut frees about two entries in the broadcast, since S1 and the item at
its input hold a hit in nearly every cycle and one pair in eight passes the
cuts. The running deal gains least at five and six lanes but is needed at
seven, where lanes 0 and 1 take three inner hits a window against two for
the others: with the deal restarting, 12 entries miss the bound there. At
10 entries seven and eight lanes keep under 4% of margin, so revision 3 has
12 entries, a running deal and the cut-aware count (plan, section 5.2).
Sixteen entries alone reached 5,311 cycles on the track cases at five
lanes, 92 fewer than the chosen design, for a third more entry flops than
12.

3 First layouts
===============

Revision 3's five-lane synthesis has 88,484 cells (20,763 registers, area
2.926 mm2 with the macros), against release 1.2's 84,425 (18,815, 2.807
mm2). The six-lane derivative's has 97,719 cells (23,330 registers, area
3.119 mm2).

The five-lane block was laid out in the locked outline at the RTL-freeze
placed area of 3.449 mm2 (die 3000.48 by 1878.66 um, 5,636,846 um2). The
floorplan check failed on one item:

.. code-block:: text

   check_floorplan: utilization  pass 64.3% of 5.563 mm2 (cells 2.302 mm2, macros 1.276 mm2), limit 66.0%
   check_floorplan: room         FAIL 64.30% of the core, limit 63.5% with spares and hold cells

The die is locked at 5,650,000 um2, so the core cannot grow to bring the
block back to 62%. Routing was clean and the ECO round left +0.489 ns of
setup and +0.084 ns of hold by the flow's timer, so revision 3's room
limit is 65% and the 2.3 points over the target stay open (design review,
RV-6).

The derivative's outline was derived again from a routed trial, as for
release 1.4:

=========================== =============== ===============
Item                        Trial A         Trial B
=========================== =============== ===============
Placed area setting         3.92 mm2        3.85 mm2
Core                        6.323 mm2       6.210 mm2
Cells after repair          2.573 mm2       2.550 mm2
Utilization, routed         60.9%           61.6%
Setup, slow, after the ECO  +0.228 ns       +0.361 ns
Hold, fast, after the ECO   +0.098 ns       +0.102 ns
=========================== =============== ===============

Trial A's cells and macros took 3.849 mm2, which sets the placed area of
3.85 mm2 and the die of 3168.48 by 1984.50 um (6,287,849 um2) in trial B.

4 Partial sign-off
==================

``signoff run ... --only slack,electrical`` on the working build's layouts:

=============== ============ ============ ==========
Block           Setup (ns)   Hold (ns)    Electrical
=============== ============ ============ ==========
five lanes      +0.500       +0.102       28 of 28
six lanes       +0.391       +0.102       28 of 28
=============== ============ ============ ==========

On the five-lane block ``--only rtl,structure,crossings`` passed with the
two new reset synchronizers listed as crossings, and ``--only
lock,design,bench,coverage`` passed (99.1% of lines, 98.6% of branches,
event_cycles 5,424).
