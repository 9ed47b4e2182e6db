..  ============================================================================
..  release_notes.rst : releases, rebuilds and open items
..  ============================================================================

============================
Woodbridge-TRS release notes
============================

1 Releases
==========

Woodbridge-TRS is the triplet seeder of a Level-2 tracking-trigger ASIC, one
flat block (``woodbridge_trs``) in IHP SG13G2 at 125 MHz with 16 SRAM
macros. Its seeding core is on the switched rail VDD_SEED, and the ports,
registers and clamps sit in an always-on strip along the south edge. The
six-lane derivative is a block of its own with six doublet lanes for a chip
that runs at a higher event rate. Each release was signed off by ``make
signoff`` or ``make six_signoff`` on its commit, and the table of
Woodbridge-TRS runs records every run.

The releases are listed below. The cells are those of each release's
synthesis.

======= ======== ==== ======== ================================================
Release Commit   Run  Cells    Change
======= ======== ==== ======== ================================================
1.0     384e203  R18  103,948  First release, with a die of 3001.44 by 1878.66
                               um and the same pins, supply taps and scan
                               chains, in the same order, as later releases
                               (Woodbridge-TRS integration notes, section 1)
1.1     c31f690  R23  84,409   Power goal, with the register clock gates and
                               the clock tree of trial C of run R22, and a die
                               of 2939.52 by 1840.86 um with the same pins and
                               taps
1.2     503fae0  R27  84,409   92 clusters of spare cells and the hold margin
                               on the routed design, with release 1.1's die,
                               pins and taps
1.3     63e21d1  R30  84,768   Revision 2, made in the metal and via layers of
                               release 1.2 alone (trailer bit [61] and the ID
                               0x5452_5302). The layout holds release 1.2's
                               cells.
1.4     99ce9ae  R33  92,529   Six-lane derivative with revision 2's function,
                               a full-mask block in its own outline of 3091.68
                               by 1939.14 um (ID 0x5452_5361)
1.5     8333941  R36  88,484   Revision 3, with the reference event within its
                               bound and hresetn clear of the seeder's
                               channels, laid out in full in the locked
                               outline of 3000.48 by 1878.66 um (ID
                               0x5452_5302)
1.6     8333941  R36  97,719   Six-lane derivative rebuilt on revision 3, in a
                               new outline of 3168.48 by 1984.50 um (ID
                               0x5452_5361)
1.7     e1eaa8f  R37  88,689   Revision 4, with a lane's doublets handed to
                               the next lane, laid out in full in the locked
                               outline (ID 0x5452_5302)
1.8     e1eaa8f  R37  99,457   Six-lane derivative rebuilt on revision 4, in
                               release 1.6's outline (ID 0x5452_5361)
1.9     453805c  R38  95,558   Revision 5, with a lane's doublets passed on
                               round the ring from the tail of its FIFO, laid
                               out in full in the locked outline (ID
                               0x5452_5302)
1.10    453805c  R38  108,114  Six-lane derivative rebuilt on revision 5, in
                               release 1.6's outline (ID 0x5452_5361)
======= ======== ==== ======== ================================================

2 Releases 1.9 and 1.10, revision 5
===================================

Release 1.9 is revision 5 of the five-lane block, and release 1.10 is the
six-lane derivative rebuilt on revision 5. Both are built from commit
453805c and were signed off in run R38. Their ID registers are those of
releases 1.7 and 1.8, 0x5452_5302 at five lanes and 0x5452_5361 at six.

Revision 5 mends a fault of releases 1.7 and 1.8. Events of the reference
statistics whose doublets sit on a quarter of the inner hits took up to
6,736 cycles at five lanes and 5,997 at six, against bounds of 6,240 and
5,200. A doublet moved to the next lane only as it left the lane's last
stage, so one lane's full doublet FIFO still stopped the broadcast to every
lane while other lanes stood empty.

The changes of revision 5 are listed below.

- A lane that holds two doublets more than the next lane passes it the
  doublet at the tail of its FIFO, under the room rule of revision 4, also
  while the broadcast stands.
- A lane can take a doublet from the lane before and pass one on in the
  same cycle, so doublets move on round the ring one lane a cycle.
- Every read of the doublet FIFO goes through an index held within its 14
  entries, so that the RTL and the netlist agree at pointer values that the
  FIFO never takes.
- The layout flow keeps the pins' buffers and nets from repair, which had
  taken out the buffer of rst_core_n in the first layout, and the ECO
  repairs setup to a margin of 0.05 ns.

Sections 2.4, 5.2 and 21 of the Woodbridge-TRS implementation plan give the
lane, the event time and revision 5's changes. Section 11.1 of the
Woodbridge-TRS interface specification gives what revision 4 does
differently, and finding RV-10 of the Woodbridge-TRS design review the
fault with its fix and the runs that cover it.

Revision 5's RTL and model changes are the patches of ``rev5/``, which make
applies to revision 4's patched copy (``build/rev4/src``) in
``build/rev5/src``. The patches of ``six_lanes/`` now apply on revision 5's
copy. The testbench's workload run plays the new quarter-track case after
the reference, track and half-track cases and judges every trailer
interval. The shared flow lays revision 5 out in full in ``build/rev5``, in
the outlines of revision 4. The sign-off configurations are
``signoff/woodbridge_trs_rev5.toml`` and
``signoff/woodbridge_trs_six_lanes.toml``, and the power of the workload
run is measured with ``signoff/woodbridge_trs_rev5_event.toml`` and
``signoff/woodbridge_trs_six_lanes_event.toml``.

The results of run R38 are given below against those of the releases that
the two blocks replace.

=============================== ============ ============ ============ ============
Figure                          Release 1.7  Release 1.9  Release 1.8  Release 1.10
=============================== ============ ============ ============ ============
Lanes, ID                       5, ..5302    5, ..5302    6, ..5361    6, ..5361
Longest event, reference        5,173        5,174        3,894        3,901
Longest event, track case       5,171        5,164        4,074        3,958
Longest event, half-track case  5,499        5,233        4,561        4,090
Longest event, quarter-track    6,736        5,422        5,997        4,402
Power, full occupancy (mW)      85.97        85.51        98.36        100.77
Setup, worst mode, slow (ns)    +0.296       +0.110       +0.135       +0.161
Hold, worst mode, fast (ns)     +0.102       +0.103       +0.101       +0.097
Die (um)                        3000.48 x    3000.48 x    3168.48 x    3168.48 x
                                1878.66      1878.66      1984.50      1984.50
Utilization                     64.09%       65.00%       61.38%       63.14%
Synthesized cells               88,673       95,542       99,441       108,098
Sign-off                        PASS (R37)   PASS         PASS (R37)   PASS
=============================== ============ ============ ============ ============

The quarter-track figures of releases 1.7 and 1.8 are those of revision 4's
RTL in revision 5's workload run (run R38). Both blocks sign off. Release
1.9 draws 85.51 mW at full occupancy, 0.46 mW less than release 1.7, and
release 1.10 draws 100.77 mW, 2.41 mW more than release 1.8 and within its
goal of 110 mW. Setup is met in every mode and corner, with less margin at
five lanes than release 1.7 had.

The routed layouts of release 1.9 (``make rev5_picture``) and release 1.10
(``make six_picture``) are shown below, with cells coloured by placement
density.

.. image:: images/woodbridge_trs_rev5.png
   :width: 640

.. image:: images/woodbridge_trs_six_lanes.png
   :width: 640

3 Releases 1.7 and 1.8, revision 4
==================================

Release 1.7 is revision 4 of the five-lane block, and release 1.8 is the
six-lane derivative rebuilt on revision 4. Both are built from commit
e1eaa8f and were signed off in run R37. Their ID registers are those of
releases 1.5 and 1.6, 0x5452_5302 at five lanes and 0x5452_5361 at six.

Revision 4 mends a fault of releases 1.5 and 1.6. Events of the reference
statistics whose doublets sit on half the inner hits took up to 6,746
cycles at five lanes and 5,628 at six, against bounds of 6,240 and 5,200,
because one lane's full doublet FIFO stopped the broadcast to every lane.
Release 1.6 also drew 110.92 mW at full occupancy against its goal of
110 mW.

The changes of revision 4 are listed below.

- A doublet leaving the lane's last stage goes into the next lane's FIFO,
  in a ring, when that lane holds fewer doublets and has room.
- Only the FIFO tag travels with a layer-3 read, and the read's context is
  taken from the doublet's entry as it returns, so the context delay line
  of every lane is gone.
- The doublet FIFO holds 14 entries up to six lanes and 16 at seven and
  eight.

Sections 2.4, 5.2 and 20 of the Woodbridge-TRS implementation plan give the
lane as revision 5 keeps it, the event time and revision 4's changes.
Section 11.2 of the Woodbridge-TRS interface specification gives what
revision 3 does differently, and finding RV-8 of the Woodbridge-TRS design review the fault
with its fix and the runs that cover it.

Revision 4's RTL and model changes are the patches of ``rev4/``, which make
applies to revision 3's patched copy (``build/rev3/src``) in
``build/rev4/src``. At release 1.8 the patches of ``six_lanes/`` applied
on revision 4's copy. The testbench's workload run plays the new half-track case after the
reference and track cases and judges every trailer interval. The shared
flow lays revision 4 out in full in ``build/rev4``, in revision 3's
outlines. The sign-off configurations are ``signoff/woodbridge_trs_rev4.toml``
and ``signoff/woodbridge_trs_six_lanes.toml``, and the power of the workload
run is measured with ``signoff/woodbridge_trs_rev4_event.toml`` and
``signoff/woodbridge_trs_six_lanes_event.toml``.

The results of run R37 are given below against those of the releases that
the two blocks replace.

=============================== ============ ============ ============ ============
Figure                          Release 1.5  Release 1.7  Release 1.6  Release 1.8
=============================== ============ ============ ============ ============
Lanes, ID                       5, ..5302    5, ..5302    6, ..5361    6, ..5361
Longest event, reference        5,200        5,173        3,967        3,894
Longest event, track case       5,424        5,171        4,222        4,074
Longest event, half-track case  6,746        5,499        5,628        4,561
Power, full occupancy (mW)      94.60        85.97        110.92       98.36
Setup, worst mode, slow (ns)    +0.500       +0.296       +0.391       +0.135
Hold, worst mode, fast (ns)     +0.102       +0.102       +0.102       +0.101
Die (um)                        3000.48 x    3000.48 x    3168.48 x    3168.48 x
                                1878.66      1878.66      1984.50      1984.50
Utilization                     64.30%       64.09%       61.61%       61.38%
Synthesized cells               88,468       88,673       97,703       99,441
Sign-off                        PASS (R36)   PASS         power goal   PASS
                                                          open (R36)
=============================== ============ ============ ============ ============

The half-track figures of releases 1.5 and 1.6 are those of revision 3's
RTL in revision 4's workload run (run R37). Both blocks sign off. Release
1.8 draws 98.36 mW at full occupancy against its goal of 110 mW, 12.56 mW
less than release 1.6, and its timing models now pass all 456 comparisons
with the block.

The routed layout of release 1.7 (``make rev4_picture``) is shown below,
with cells coloured by placement density.

.. image:: images/woodbridge_trs_rev4.png
   :width: 640

4 Releases 1.5 and 1.6, revision 3
==================================

Release 1.5 is revision 3 of the five-lane block, and release 1.6 is the
six-lane derivative rebuilt on revision 3. Both are built from commit
8333941 and were signed off in run R36. Their ID registers are those of
releases 1.3 and 1.4, 0x5452_5302 at five lanes and 0x5452_5361 at six.

Revision 3 mends three faults of releases 1.3 and 1.4, which are listed
below.

- The reference event could take longer than its bound of 31,200 / LANES
  cycles. The testbench now judges every trailer interval of the workload
  run rather than their mean. Release 1.3's reference case has an interval
  of 6,298 cycles against 6,240.
- hresetn asserted during an apply could load the register reset values
  into the seeder.
- The first STATUS, EVENTS and APPLY reads after hresetn returned zero.

The changes of revision 3 are listed below.

- The doublet FIFO holds 12 entries, and the stall counts an item in S1 or
  S2 only once it has passed that stage's cut.
- The deal runs on from window to window instead of restarting at lane 0.
- The configuration word is loaded only as a request rises, and it is
  cleared only while both resets are asserted.
- The status channel and the seeder's flag synchronizers are on the core
  reset.

Sections 5.2 and 19 of the Woodbridge-TRS implementation plan give the
event time and revision 3's changes. Sections 7.1 and 11.3 of the
Woodbridge-TRS interface specification give the effect of each reset and
what revision 2 does differently. Findings RV-1 to RV-7 of the
Woodbridge-TRS design review give each fault with its fix and the run or
check that covers it.

Revision 3's RTL, testbench and model changes are the patches of
``rev3/``, which make applies to revision 2's patched copy
(``build/rev2/src``) in ``build/rev3/src``. At release 1.6 the patches of
``six_lanes/`` applied on revision 3's copy. Revision 3 is not a metal
change. The shared flow lays it out in full in ``build/rev3``, in the
locked outline of 3000.48 by 1878.66 um, and the derivative was laid out in
a new outline of 3168.48 by 1984.50 um. The five-lane sign-off configuration
is ``signoff/woodbridge_trs_rev3.toml``, and the power of its workload run
is measured with ``signoff/woodbridge_trs_rev3_event.toml``, which plays
the reference case and the six events of the track case.

Both blocks run the trailer proof (``merger_trailer``, both tasks) and the
proofs of ``bist_hold`` and ``l3_write_entry``, each with its bad cases.
The proof of ``lane0_current`` no longer applies, because the deal does not
start at lane 0 in every window.

With the testbench from the lock, the sign-offs of releases 1.2 and 1.3
fail their workload run on that interval. This is a known miss of those
releases, which revision 3 repairs.

The results of run R36 are given below against those of the releases that
the two blocks replace.

=============================== ============ ============ ============ ============
Figure                          Release 1.3  Release 1.5  Release 1.4  Release 1.6
=============================== ============ ============ ============ ============
Lanes, ID                       5, ..5302    5, ..5302    6, ..5361    6, ..5361
Longest event, reference        6,298        5,200        5,179        3,967
Longest event, track case       6,909        5,424        5,772        4,222
Power, full occupancy (mW)      90.46        94.60        108.93       110.92
Setup, worst mode, slow (ns)    +0.409       +0.500       +0.110       +0.391
Hold, worst mode, fast (ns)     +0.111       +0.102       +0.100       +0.102
Die (um)                        2939.52 x    3000.48 x    3091.68 x    3168.48 x
                                1840.86      1878.66      1939.14      1984.50
Utilization                     63.15%       64.30%       61.12%       61.61%
Synthesized cells               84,768       88,468       92,529       97,703
Sign-off                        PASS (R30)   PASS         PASS (R33)   power goal
                                                                       open
=============================== ============ ============ ============ ============

The longest events of releases 1.3 and 1.4 are those of their RTL in revision
3's workload run (run R36). Release 1.5 signs off. Release 1.6 passes every
check of the sign-off command but its power goal (110.92 mW against 110 mW),
which release 1.8 meets (section 3).

The routed layout of release 1.5 (``make rev3_picture``) is shown below,
with cells coloured by placement density.

.. image:: images/woodbridge_trs_rev3.png
   :width: 640

5 Release 1.4, the six-lane derivative
======================================

Release 1.4 (commit 99ce9ae, run R33) is the six-lane derivative of
Woodbridge-TRS, a full-mask block in its own outline with revision 2's
function.

At release 1.4 the derivative was built from revision 2's sources with the
patches of ``six_lanes/`` (six lanes, ID 0x5452_5361 and a testbench with
its own lane count), laid out by the shared flow with its own settings
file in a die of 3091.68 by 1939.14 um, and signed off with
``signoff/woodbridge_trs_six_lanes.toml``. Section 18 of the
Woodbridge-TRS implementation plan derives its sizes, outline, bands,
budgets, clock tree, power and spares, and section 12 of the integration
notes gives its supplies, clocks and views. The shared scripts and checks
that changed for the derivative left release 1.2's routed DEF and revision
2's byte for byte the same, and release 1.3's ``make signoff`` passed on
the same clean checkout of commit 99ce9ae (run R33).

Release 1.4's results against release 1.3's are given below. The reference
event is given as the mean of its trailer intervals, which the testbench
judged at both releases (section 4).

=============================== ===================== =====================
Figure                          Release 1.3 (R30)     Release 1.4 (R33)
=============================== ===================== =====================
Lanes, ID                       5, 0x5452_5302        6, 0x5452_5361
Reference event (cycles)        6,205                 5,095
Power, full occupancy (mW)      90.46                 108.93
Setup, worst mode, slow (ns)    +0.409                +0.110
Hold, worst mode, fast (ns)     +0.111                +0.100
Die (um)                        2939.52 x 1840.86     3091.68 x 1939.14
Synthesized cells               84,768                92,529
=============================== ===================== =====================

The items below were open on the derivative at release 1.4.

- Power at full occupancy is 108.93 mW against the goal of 110 mW. The
  estimate before the layout was 102 to 103.5 mW. The sixth lane cost
  8.5 mW, close to its estimate, but the layer-3 macros drew 40% more
  than at five lanes where 20 to 30% was assumed, because the power run
  keeps the banks busy in 68.1% of its cycles against 57.6%.
- The clock tree draws 2.96 uW for each clocked pin against the target of
  2.0 uW, and clock insertion is 3.41 ns at the sign-off's reference
  register (3.169 to 3.683 ns over all sinks) against the plan's 2 ns, for
  the reasons of plan section 18.8.
- The mean interval of the reference event is 5,095 cycles against the
  bound of 5,200, a margin of 2.0%.
- The lanes are not fenced. The timing-driven placer spreads each lane
  over the lane band and interleaves the six, as it does the five of
  release 1.3, so they do not stand in the index order in which the
  crossbar and merger serve them.
- No RTL assertion checks the round-robin order of the layer-3 grant or
  that a bank's read address is its granted lane's. The crossbar's
  assertions check one grant per bank, a grant only to a requester and the
  return latency, and every seed is compared with the model.
- Four mutants survive the whole run, each on a proof (plan, section
  18.10). Two lane clock-gate mutants, one keeping lane 3's gate closed
  during reset and one holding lane 5's gate open through flight_busy, are
  caught only by the lane clock-gate top, so they survive where the
  design's own bench counts alone (15 of 20 control mutants at the
  release, against the bar of 70%). The case sparse_bins, which kills a
  mutant of the layer-2 walker, runs in the derivative's bench only; the
  five-lane bench has the same gap and release 1.3's cases are unchanged.
  The list of cases that must arm the rotation check is kept in the
  testbench by hand.
- After the clock tree, layer-2 banks 1 and 2 are clocked 0.04 ns ahead of
  their read registers against the plan's 0.3 ns. Setup passes in every
  mode.
- The hand-off read-back passes on every view, but 3 of 456 model
  comparisons are open. In shift mode the timing model's hold of a falling
  seed_ready is 9.5, 17.5 and 28.2 ps under the block's at the fast,
  typical and slow corner, beyond limits of 7.5 to 18.1 ps, while its
  rising hold and the func and off models agree within 1 ps. The cause in
  the model writer was not found. The rows stand in ``signoff/pending``
  under the derivative's name, and the chip must allow 30 ps more hold at
  seed_ready when it times scan shift with the model.
- As at release 1.3, density is left to the chip and no fault grading was
  run.

6 Release 1.3, revision 2
=========================

Release 1.3 (commit 63e21d1) is the first change of function on release
1.2's base layers, made in the metal and via layers alone. Trailer bit [61]
now tells that an event sent more seeds than the seed count holds, because
in revision 1 a receiver cannot tell 65,535 seeds from more. The ID register
reads 0x5452_5302. The Woodbridge-TRS interface specification gives each
revision and what reads differently in revision 1.

The RTL, testbench, model and proof changes are patches in ``eco/rev2``,
which make applies to a copy. The edit list ``eco/rev2/edit.tsv`` wires
eight spare cells of release 1.2 (six in seeder cluster s16 and two in strip
cluster a03) on release 1.2's routed database, and only the 28 changed nets
are routed again (Woodbridge-TRS implementation plan, section 17).

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 63e21d1 (run R30) rebuilds release 1.2, checks that its routed DEF is
release 1.2's byte for byte, builds revision 2 on it and ends in SIGNOFF
PASS with ``signoff/woodbridge_trs_rev2.toml``. That configuration holds the
same limits and goals as release 1.2, revision 2's RTL and synthesis, and a
frozen base checked against release 1.2's routed DEF (base layers, pins, pin
order, outline, and every shape of the layers above the signal layers).
Every own check passes on the same build, and the ``--release`` run passes
on it. runs/signoff.csv holds R30's figures.

Commit c8751c3 makes ``make rev2_eco`` write the edit's record, which R30
wrote on the same build afterwards, and tidies a summary line. Later commits
add the reference event's power run of revision 2 (``make
rev2_power_event``, which is not part of CI or ``make signoff``), documents
and records, and commit bf77e98 clears the equivalence job's old logs by
pattern. CI (``.ci/run`` on a clean clone with an empty HOME) passed on
commits c8751c3, b1dbd89 and bf77e98, in 24 minutes each, and built the same
routed DEFs of release 1.2 and revision 2 each time. Up to commit 290ea4f,
the commits after bf77e98 change the README, the run records and the layout
picture only.

The layout picture of the README is the routed design of revision 2, drawn
by ``make readme_picture PICTURE_DEF=build/rev2/eco/woodbridge_trs.def`` on
the DEF that runs R29 and R30 and CI built (SHA-256 737590434aa9...). Cells
are coloured by placement density. The layer-1 and layer-2 bank columns are
at the west and east edges, the two layer-3 rows and the lane band lie
between them, and the always-on strip is at the bottom. The small bars
spread over the die are the spare clusters. Revision 2 moves no cell, so
release 1.2's picture is the same.

The figures of release 1.3 against those of release 1.2 are given below.
Each column names its run and commit, and a cell that rests on another run
names it. The run records of R27 and R30 compare each release with the one
before. The reference event is given as the mean of its trailer intervals,
which the testbench judged at both releases (section 4).

================================ ================================== ==================================================
Target                           Release 1.2 (R27, 503fae0)         Release 1.3, revision 2 (R30, 63e21d1)
================================ ================================== ==================================================
Function of revision 2           revision 1                         bench with the 65,535 and 65,536-seed cases and
                                                                    the ID read, model self-test and trailer proof
                                                                    pass; each fails on release 1.2's RTL or on a
                                                                    broken bit; met
Metal-only change                not applicable                     frozen check: base layers, pins, pin order,
                                                                    outline and TopVia1 to TopMetal2 unchanged; 8
                                                                    spares renamed (8 added, 8 removed by name), 0
                                                                    resized, 0 moved, 28 nets rerouted; GDS layer
                                                                    comparison: only Metal1 to Metal5 and Via1 to Via4
                                                                    differ; met
Equivalence                      proved by sign-off and by the own  revision 2's routed netlist: sign-off proves it
                                 equivalence run; met               equal to revision 2's synthesized netlist and
                                                                    compares it with its RTL (220 of 58,941 points by
                                                                    random runs); the own equivalence run proves it
                                                                    equal to its RTL; met
Clock, setup                     func +0.418, off +0.409, shift     func +0.418, off +0.409, shift +22.49 ns; met
                                 +22.71 ns; met
Clock, hold                      func +0.111, off +0.129, shift     func +0.111, off +0.130, shift +0.111 ns at fast;
                                 +0.111 ns at fast; met             met
Full-occupancy power             90.44 mW; met                      90.46 mW; met
Clock tree per clocked pin       2.84 uW; open, in signoff/pending  2.84 uW; open, in signoff/pending
Reference event                  6,205 cycles; met (power not       6,205 cycles; power 74.15 mW (R31, a6712ab,
                                 measured)                          working checkout on R30's layout); met
Cells                            84,409 synthesized; met            84,768 synthesized from revision 2's RTL; the
                                                                    layout is release 1.2's cells; met
Outline and utilization          2939.52 x 1840.86 um, 63.15%; met  the same die, pins and taps, 63.15%; met
Spare cells                      2,056 in 92 clusters; reach 249.2  2,048 left in the same 92 clusters; reach
                                 um (seeder), 170.5 um (strip); met unchanged; met
Static IR drop                   0.35% at 90.44 mW, 0.43% at 1.25   0.35% at 90.46 mW, 0.43% at 1.25 x; met
                                 x; met
Clock tree, sign-off             latency 3.07 ns, clock skew 0.329  latency 3.07 ns, clock skew 0.329 ns,
                                 ns, port-register skew 0.111 ns;   port-register skew 0.111 ns; met
                                 met
Clock tree, own check            2.744 to 3.369 ns, 0.626 ns apart; 2.744 to 3.369 ns, 0.626 ns apart, 18,498 sinks
                                 own check passes                   with the new leaf; own check passes
Seeder-off four-state simulation 106 outputs unknown, clean; met    106 outputs unknown, clean; met
Clamps                           106 clamps and 24 idle spare       106 clamps and 23 idle spare clamps; met
                                 clamps; met
BIST on the final netlist        pass; met                          pass; met
Scan                             18 chains of up to 1,125 flops,    18 chains, chain 4 of 1,126 flops with the
                                 192 spare flops off them; met      truncated register, 191 spare flops off them; met
DRC, LVS, routing, antennas      clean; met (extra rules: stopped   clean; extra rules on revision 2's layout: 862
                                 after 2 h 34 min without a         rules, 0 markers (recorded with R30, run in the
                                 verdict, open)                     working checkout on R30's DEF); met
Bench, coverage, mutants         99.1% / 98.6%; mutants 28 of 30    revision 2's bench, 12 runs: 99.1% / 98.6%;
                                 and 17 of 20; met                  mutants 28 of 30 and 17 of 20 (16 of 20 at the
                                                                    release); met
Hand-off views                   all read-backs pass, 456 of 456    all read-backs pass, 456 of 456 model comparisons;
                                 model comparisons; spare table in  abstract and pin table equal release 1.2's; spare
                                 the hand-off                       table after the edit; met
================================ ================================== ==================================================

The following were closed at release 1.3:

- the kit's extra DRC rules on the layout that the chip tapes out
- revision 2's function (trailer bit 61 and the ID) in the interface
  specification, with what reads differently in revision 1
- its RTL, testbench, model and proof as patches applied to a copy
- the edit, derived from the cones of the changed points and made from eight
  spares on release 1.2's routed database
- its findings MC-1 to MC-11 in the design review, each with its run
- the frozen check against release 1.2's routed DEF and the layer-by-layer
  comparison of the GDS
- the own checks and the hand-off on the changed layout
- the check that make rebuilds release 1.2's routed DEF byte for byte

7 Release 1.2
=============

Release 1.2 (commit 503fae0, run R27) is the base that the chip holds. It
added 92 clusters of spare cells and the hold margin on the routed design.
Its RTL, cases, constraints and flow scripts stay as they are, so that
``make`` rebuilds its routed database. ``make base_check`` compares the
DEF's SHA-256 with ``eco/base_def.sha256``, from the clean build of run R28.

The following were closed at release 1.2 and are unchanged since:

- the spare clusters and their findings EB-1 to EB-5 and SP-1 to SP-15 in
  the design review
- the hold margin on the routed design
- the ECO record of each round

8 Releases 1.1 and 1.0
======================

Release 1.1 (commit c31f690, run R23) closed the power goal, the power
table, the register clock gates and their findings PR-1 to PR-9 in the
design review, and the timing models as the sign-off times the block (run
R24). Its clock tree is trial C of the five clock-tree trials of run R22.
Run R25 signed off commit b80a7b6 with sign-off command 1.6d on release
1.1's layout, and the kit's extra DRC rules found no marker on it.

Release 1.0 (commit 384e203, run R18) closed the second review's cases SR-4
to SR-6 and the lane clock gate's rule. The kit's extra DRC rules ran on its
layout to their end in 5 h 35 min with no marker (run R19). Run R20 is
``make signoff`` on a fresh clone of commit b531d30, which adds the proofs
and the sharper testbench to the release, with the same layout and figures.
Run R21 gives release 1.0's power by cell group and unit.

Both releases stay as they were signed off.

9 Rebuilding a release
======================

Each release is rebuilt by the command below, from the checkout that the
table names. Every command ends with the sign-off command and the own checks
on the same build.

======= ============================== ============================================ ====================================
Release Checkout                       Command                                      Result
======= ============================== ============================================ ====================================
1.10    this checkout                  ``make six_signoff``                         the derivative on revision 5, as in
                                                                                    run R38
1.9     this checkout                  ``make signoff``                             revision 5 of the five-lane block,
                                                                                    as in run R38
1.8     clean checkout of commit       ``make six_signoff THREADS=8                 as in run R37
        13dcc56                        SIGNOFF_FLAGS=--record``
1.7     clean checkout of commit       ``make signoff THREADS=8                     as in run R37
        13dcc56                        SIGNOFF_FLAGS=--record``
1.7     this checkout                  ``make rev4_signoff``                        revision 4 of the five-lane block,
                                                                                    which fails the workload run on the
                                                                                    quarter-track case (section 2)
1.6     clean checkout of commit       ``make six_signoff THREADS=8                 as in run R36
        8333941                        SIGNOFF_FLAGS=--record``
1.5     clean checkout of commit       ``make signoff THREADS=8                     as in run R36
        8333941                        SIGNOFF_FLAGS=--record``
1.5     this checkout                  ``make rev3_signoff``                        revision 3 of the five-lane block,
                                                                                    which fails the workload run on the
                                                                                    half-track case (section 3)
1.4     clean checkout of commit       ``make six_signoff THREADS=8                 as in run R33
        99ce9ae                        SIGNOFF_FLAGS=--record``
1.3     clean checkout of commit       ``make signoff THREADS=8                     as in run R30
        63e21d1                        SIGNOFF_FLAGS=--record``
1.3     this checkout                  ``make signoff_1_3``                         release 1.3 on release 1.2's rebuilt
                                                                                    base, which fails the workload run
                                                                                    of the testbench from the lock
                                                                                    (section 4)
1.2     this checkout                  ``make signoff_1_2``                         release 1.2's own sign-off on the
                                                                                    base that make rebuilds, which fails
                                                                                    the workload run of the testbench
                                                                                    from the lock (section 4)
1.2     clean clone of commit 503fae0  ``make signoff THREADS=8``                   release 1.2 as released
1.1     clean clone of commit c31f690  ``make signoff THREADS=8``                   release 1.1 as signed off in R23
1.0     clean clone of commit 384e203  ``make signoff THREADS=8``                   release 1.0 as signed off in R18
======= ============================== ============================================ ====================================

10 Building and testing
=======================

10.1 Landing test
-----------------

The test command is ``make ci``, which ``.ci/run`` calls as ``make ci
THREADS=8`` on a clean checkout with an empty HOME. Its steps are listed
below in the order in which they run. A step marked (build/rev5) runs the
block's own targets on revision 5's build.

=================================== ============================================================================
Step                                Checks
=================================== ============================================================================
``make rev5_ci``                    revision 5 in ``build/rev5``: the sign-off command's lock, design, bench,
                                    coverage and mutant checks, its function checks and the event time at 3 to
                                    8 lanes, its synthesis with the count of cells by unit,
                                    the flow through detailed routing and the ECO rounds, the route check,
                                    early sign-off on the placed DEF and the floorplan check
``check_route_bad`` (build/rev5)    the route check failing on slack with the clock at 150 MHz
spare cases (build/rev5)            the floorplan, placement and scan checks failing on their spare cases
                                    (``check_floorplan_spare_bad``, ``check_floorplan_room_bad``,
                                    ``check_stitch_bad`` and ``check_scan_spare_bad``)
``handoff`` (build/rev5)            revision 5's hand-off views with their read-back checks
``make rev2_function``              revision 2's model self-test, trailer proof and testbench cases, with their
                                    bad cases, on revision 2's own sources
``make six_ci``                     the six-lane derivative in ``build/six_lanes``: its testbench and function
                                    checks, the route check's key case (on revision 5's routed database),
                                    its synthesis with the count of cells by unit, the flow through detailed
                                    routing and the ECO rounds, the route check, early sign-off on the placed
                                    DEF and the floorplan check
=================================== ============================================================================

Release 1.2's base check, revision 2's edit with its checks (``make
rev2_ci``), the frozen check and the comparison of the mask layers are
outside ``make ci`` and ``make signoff``. They stay in the tree, and at
commit ec48e39, the last commit of release 1.4's records, ``make ci`` runs
them and ``make signoff`` signs off release 1.3 with them. Revision 3's
targets (``make rev3_ci``, ``make rev3_signoff`` and the rest) stay in the
tree outside ``make ci``, and at commit 8333941 ``make signoff`` signs off
release 1.5 with them. Revision 4's targets (``make rev4_ci``, ``make
rev4_signoff`` and the rest) stay in the tree outside ``make ci`` as well,
and at commit 13dcc56 ``make ci`` runs them and ``make signoff`` and
``make six_signoff`` sign off releases 1.7 and 1.8.

10.2 Sign-off
-------------

``make signoff`` signs off revision 5 (``make rev5_signoff``). It builds
revision 5 to GDS in ``build/rev5`` and runs the sign-off command whole
with ``signoff/woodbridge_trs_rev5.toml``. It then runs the own checks on
the layout (``make rev5_checks``), revision 5's function checks (``make
rev5_function``) and the event time at every lane count (``make
rev5_lanes``). The own checks are listed below:

- the route check and the floorplan check
- scan shift through every chain
- four-state reset
- seeder-off simulation with every VDD_SEED output unknown
- the clamp trace
- BIST of all 16 macros
- clock and utilization figures

``make six_signoff`` builds the six-lane derivative to GDS in
``build/six_lanes``, runs the sign-off command whole with
``signoff/woodbridge_trs_six_lanes.toml``, and then the derivative's own
checks, function checks and proofs. ``make rev5_release`` and ``make
six_release`` run the sign-off command's ``--release`` run on the same
builds. ``make six_full_drc`` copies the
derivative's routed GDS, DEF and netlist to ``build/six_lanes/full_drc``
and runs the kit's extra DRC rules on them with
``signoff/woodbridge_trs_six_lanes_full_drc.toml``.
``SIGNOFF_FLAGS=--record`` writes runs/signoff.csv from the run.

``make signoff_1_3`` is release 1.3's sign-off. It rebuilds release 1.2 to
GDS, checks its routed DEF (``make base_check``), builds revision 2's edit
on it with the comparison of the mask layers, and checks that revision 2's
routed DEF is release 1.3's (``make rev2_check``, against
``eco/rev2_def.sha256`` from run R30's clean build). It then runs the
sign-off command whole with ``signoff/woodbridge_trs_rev2.toml`` and
revision 2's own checks and function checks (``make rev2_checks
rev2_function``). ``make signoff_1_2`` does the same for release 1.2 alone
with ``signoff/woodbridge_trs.toml``.

``make formal`` runs the proofs of ``formal/`` on release 1.2's RTL. ``make
bad_cases`` shows each own check, each view check, each proof, the
testbench's reload and lane clock-gate checks and revision 2's checks
failing on their own bad inputs, and ``make check_bench_bad`` runs the
testbench's cases alone, from the sources.

10.3 Make targets
-----------------

The targets of the flow and the own checks are given below. In this
checkout they build release 1.2 in ``build/``, and the targets of
revisions 3 to 5 and of the derivative run them in their own build
folders.

====================== ========================================================================
Target                 Result
====================== ========================================================================
``synth``              synthesized netlist
``floorplan``          floorplan, with ``pdn``, ``place``, ``cts``, ``grt`` and ``drt`` for the
                       later layout stages
``eco``                routed ECO and the GDS
``handoff``            hand-off views in ``build/handoff/`` with their read-backs
``check_route``        route check
``check_floorplan``    floorplan and scan target check
``check_domains``      power domain check
``equivalence``        equivalence of the routed netlist with the RTL
``early``              early sign-off
``bench``              sign-off command on the testbench
``pictures``           layout pictures (``readme_picture`` for the README's)
``pin_table``          pin table
``tap_currents``       supply tap currents
``power_event``        power of the reference event (``signoff/woodbridge_trs_event.toml``)
``power_table``        power by cell group, unit and rail, and register loads, for both power
                       runs
====================== ========================================================================

Revision 5's targets, in ``rev5/rev5.mk`` and ``rev5/function.mk``, are
given below.

======================= =======================================================================
Target                  Result
======================= =======================================================================
``rev5_src``            revision 5's sources in ``build/rev5/src``, with the cases that its
                        model writes
``rev5_synth``          revision 5's synthesized netlist
``rev5_counts``         cells by unit from revision 5's synthesis
``rev5_layout``         revision 5's routed ECO and GDS in ``build/rev5``
``rev5_checks``         route, floorplan and own checks on revision 5's layout
``rev5_signoff``        the sign-off command whole and the own, function and lane checks
``rev5_release``        the sign-off command's release run
``rev5_handoff``        revision 5's hand-off views in ``build/rev5/handoff/`` with their
                        read-backs
``rev5_power_event``    power of the workload run (``signoff/woodbridge_trs_rev5_event.toml``)
``rev5_picture``        revision 5's layout picture, ``doc/images/woodbridge_trs_rev5.png``
``rev5_ci``             revision 5's part of the landing test (section 10.1)
``rev5_equivalence``    the own proof of the routed netlist against revision 5's RTL, which
                        ends without a verdict (section 12.1)
``rev5_lanes``          the workload run on copies of revision 5's RTL at 3 to 8 lanes, each
                        judged against its bound (section 2)
``rev5_function``       the targets ``rev5_selftest`` to ``rev5_room_bad`` below
``rev5_selftest``       revision 5's model self-test
``rev5_selftest_bad``   the self-test failing on revision 5's model with revision 2's bad edit
``rev5_formal``         the trailer proof, both tasks, on revision 5's RTL
``rev5_formal_bad``     the trailer proof failing on its three bad cases
``rev5_proofs``         the proofs of ``bist_hold`` and ``l3_write_entry`` with their bad cases
``rev5_bench_bad``      the workload run passing on revision 5's RTL and failing on revision
                        4's, and the apply_reset and reset_reads runs failing on revision 2's
``rev5_room_bad``       the doublet FIFO's room assertion failing in the workload run when both
                        hand-overs ignore the next lane's room and load
======================= =======================================================================

Revision 4's targets, in ``rev4/rev4.mk`` and ``rev4/function.mk``, are
given below. They are outside ``make ci``.

======================= =======================================================================
Target                  Result
======================= =======================================================================
``rev4_src``            revision 4's sources in ``build/rev4/src``, with the cases that its
                        model writes
``rev4_synth``          revision 4's synthesized netlist
``rev4_counts``         cells by unit from revision 4's synthesis
``rev4_layout``         revision 4's routed ECO and GDS in ``build/rev4``
``rev4_checks``         route, floorplan and own checks on revision 4's layout
``rev4_signoff``        the sign-off command whole and the own, function and lane checks
``rev4_release``        the sign-off command's release run
``rev4_handoff``        revision 4's hand-off views in ``build/rev4/handoff/`` with their
                        read-backs
``rev4_power_event``    power of the workload run (``signoff/woodbridge_trs_rev4_event.toml``)
``rev4_picture``        revision 4's layout picture, ``doc/images/woodbridge_trs_rev4.png``
``rev4_ci``             revision 4's steps of the landing test at releases 1.7 and 1.8
``rev4_equivalence``    the own proof of the routed netlist against revision 4's RTL, which
                        ends without a verdict (section 12.1)
``rev4_lanes``          the workload run on copies of revision 4's RTL at 3 to 8 lanes, each
                        judged against its bound (section 3)
``rev4_function``       the targets ``rev4_selftest`` to ``rev4_room_bad`` below
``rev4_selftest``       revision 4's model self-test
``rev4_selftest_bad``   the self-test failing on revision 4's model with revision 2's bad edit
``rev4_formal``         the trailer proof, both tasks, on revision 4's RTL
``rev4_formal_bad``     the trailer proof failing on its three bad cases
``rev4_proofs``         the proofs of ``bist_hold`` and ``l3_write_entry`` with their bad cases
``rev4_bench_bad``      the workload run passing on revision 4's RTL and failing on revision
                        3's, and the apply_reset and reset_reads runs failing on revision 2's
``rev4_room_bad``       the doublet FIFO's room assertion failing in the workload run when the
                        hand-over ignores the next lane's room and load
======================= =======================================================================

Revision 3's targets, in ``rev3/rev3.mk`` and ``rev3/function.mk``, are
given below. They are outside ``make ci``.

======================= =======================================================================
Target                  Result
======================= =======================================================================
``rev3_src``            revision 3's sources in ``build/rev3/src``, with the cases that its
                        model writes
``rev3_synth``          revision 3's synthesized netlist
``rev3_counts``         cells by unit from revision 3's synthesis
``rev3_layout``         revision 3's routed ECO and GDS in ``build/rev3``
``rev3_checks``         route, floorplan and own checks on revision 3's layout
``rev3_signoff``        the sign-off command whole and the own, function and lane checks
``rev3_release``        the sign-off command's release run
``rev3_handoff``        revision 3's hand-off views in ``build/rev3/handoff/`` with their
                        read-backs
``rev3_power_event``    power of the workload run (``signoff/woodbridge_trs_rev3_event.toml``)
``rev3_picture``        revision 3's layout picture, ``doc/images/woodbridge_trs_rev3.png``
``rev3_ci``             revision 3's steps of the landing test at releases 1.5 and 1.6
``rev3_equivalence``    the own proof of the routed netlist against revision 3's RTL, which
                        ends without a verdict (section 12.1)
``rev3_lanes``          the workload run on copies of revision 3's RTL at 3 to 8 lanes, each
                        judged against its bound (section 4)
``rev3_function``       the targets ``rev3_selftest`` to ``rev3_bench_bad`` below
``rev3_selftest``       revision 3's model self-test
``rev3_selftest_bad``   the self-test failing on revision 3's model with revision 2's bad edit
``rev3_formal``         the trailer proof, both tasks, on revision 3's RTL
``rev3_formal_bad``     the trailer proof failing on its three bad cases
``rev3_proofs``         the proofs of ``bist_hold`` and ``l3_write_entry`` with their bad cases
``rev3_bench_bad``      the workload, apply_reset and reset_reads runs, passing on revision
                        3's RTL and failing on revision 2's
======================= =======================================================================

Revision 2's targets, in ``eco/eco.mk``, are given below. The targets of
the edit and its checks, ``rev2_cones`` to ``rev2_handoff``, are outside
``make ci`` and run at commit ec48e39 (section 10.1).

==================== ==========================================================================
Target               Result
==================== ==========================================================================
``rev2_src``         the patched copy of the sources in ``build/rev2/src``
``rev2_synth``       revision 2's synthesized netlist
``rev2_cones``       the derivation report ``eco/rev2/cones.txt``
``rev2_eco``         the edit, its record and the spare table
``rev2_check``       check that revision 2's routed DEF is release 1.3's
``rev2_layers``      comparison of the mask layers with release 1.2's GDS
``rev2_equivalence`` equivalence of the changed netlist with the changed RTL
``rev2_checks``      the own checks on revision 2's layout
``rev2_handoff``     revision 2's hand-off views in ``build/rev2/view/handoff/``
``rev2_function``    revision 2's proof, model and testbench cases
``rev2_power_event`` power of the reference event on revision 2's layout
==================== ==========================================================================

The six-lane derivative's targets, in ``six_lanes/six_lanes.mk`` and
``six_lanes/function.mk``, are given below.

==================== ============================================================================
Target               Result
==================== ============================================================================
``six_synth``        the derivative's synthesized netlist
``six_counts``       cells by unit from the derivative's synthesis
``six_layout``       the derivative's routed ECO and GDS
``six_checks``       route, floorplan and own checks on the derivative's layout
``six_function``     the derivative's model self-test, proofs and testbench bad cases
``six_signoff``      the sign-off command whole, the own and function checks and the proofs
``six_release``      the sign-off command's release run
``six_handoff``      the derivative's hand-off views in ``build/six_lanes/handoff/`` with their
                     read-backs
``six_full_drc``     the kit's extra DRC rules on a copy of the routed layout
``six_ci``           the derivative's part of the landing test (section 10.1)
``six_equivalence``  the own proof against the derivative's RTL, which ends without a verdict
==================== ============================================================================

The reference model is ``python3 model/trs_model.py`` (``generate``,
``bounds``, ``selftest``). Revision 2's is the patched copy in
``build/rev2/src/model``, those of revisions 3 to 5 are in
``build/rev3/src/model``, ``build/rev4/src/model`` and
``build/rev5/src/model``, and the derivative's is in
``build/six_lanes/src/model``.

10.4 Tools
----------

The project needs the ``signoff`` command (the project's sign-off), the four
flow tools given in Woodbridge-TRS flow tools, section 1, OpenROAD with
OpenSTA, Verilator, KLayout and Python 3, with the IHP SG13G2 kit in
``$PDK_ROOT``. ``build/`` holds every result and is not committed.

11 Hand-off views
=================

``make rev5_handoff`` fills ``build/rev5/handoff/`` with the views of
revision 5, and ``make six_handoff`` fills ``build/six_lanes/handoff/`` with
those of the six-lane derivative. The views of the earlier releases are
made by ``make rev4_handoff`` for revision 4 (``build/rev4/handoff/``),
``make rev3_handoff`` for revision 3 (``build/rev3/handoff/``),
``make rev2_handoff`` for revision 2 (``build/rev2/view/handoff/``) and
``make handoff`` for release 1.2 (``build/handoff/``). Each view is read
back in a session that did not write it. The views are listed below.

- a Liberty timing model for each mode (``func``, ``off``, ``shift``) at
  each corner, compared with the block at every corner where its tables
  begin and at the constraints' drive and load
- standalone constraints for each mode, read with the netlist and slow
  parasitics
- the LEF abstract with VDD_AON, VDD_SEED, VSS and the 16 TopMetal1 taps,
  compared with the routed DEF
- the UPF, read by OpenROAD and by a recorder of its commands
- the GDS, DEF, netlist and SPEF of each corner
- the spare table (cluster, domain, rail, place, cell and instance of each
  spare) with the reach of its clusters, for revision 2 after its edit

The Woodbridge-TRS integration notes give the results (section 9), the
mask layers in which revision 2 differs (section 11) and the derivative's
views (section 12).

12 Open items
=============

The items below stand at releases 1.9 and 1.10. Each is a known limitation
of the blocks, or a check that was not run, with its reason.

12.1 Equivalence with the RTL
-----------------------------

The project's own proof of the routed netlists against revision 5's RTL
(``make rev5_equivalence``, ``make six_equivalence``) was not run. At
revision 4 it ended without a verdict after 11 minutes, with no partner for
325 registers, and at revision 3 it had no answer after 1,500 s with both
resets named. It stands outside ``make ci``. The sign-off proves each
routed netlist equal to its synthesized netlist, and compares the
synthesized netlist with the RTL, all but 220 of 63,207 points at five
lanes by proof and those by 20,000 random cycles (run R38).

12.2 Utilization of the five-lane block
---------------------------------------

Release 1.9 fills 65.00% of its core against the 62% target, because its die
is locked at 5,650,000 um2. Revision 3 added about 1,950 registers, and
revision 5's tail read port about 72,000 um2 of cells (implementation plan,
sections 19.4 and 21.4). Its room limit with spares and hold cells is 66%,
the utilization limit. Release 1.10 fills 63.14% of its outline, within its
room limit of 64%.

12.3 Event time
---------------

Every event of the reference, track, half-track and quarter-track cases
meets 31,200 / LANES at every lane count from 3 to 8 on the RTL, with the
least margin at eight lanes (3,821 cycles against 3,900, 2.0%) and seven
(4,125 against 4,457, 7.4%). Other draws of the quarter-track and
half-track cases, and events whose doublets sit on two inner hits a window,
took up to 5,821 cycles at five lanes and 4,791 at six (run R38). The bound
still depends on the event's content: a lane whose last stage gives a
doublet in most cycles while the next lane is as full can still stop the
broadcast. No proof covers the hand-over's room rule, which the assertion
``a_doublet_room`` checks in every run of the testbench, and ``make
rev5_room_bad`` shows it failing when the rule is broken.

Setup is met in every mode and corner, with less margin than at revision 4
at five lanes (+0.110 against +0.296 ns).

The earlier releases miss the bound on some case. Releases 1.2 and 1.3 take
6,298 cycles on the reference case against 6,240, release 1.4 takes 5,772 on
the track case against 5,200, and releases 1.5 and 1.6 take 6,746 and 5,628
on the half-track case, and releases 1.7 and 1.8 take 6,736 and 5,997 on
the quarter-track case. ``make signoff_1_3``, ``make signoff_1_2`` and
``make rev4_signoff`` therefore fail their workload run in this checkout.
``make rev3_signoff`` passes, because revision 3's workload run plays
neither case.

12.4 Surviving mutants
----------------------

Two mutants survive among 30 and two among 20 in control logic at each
block (run R38), and one more in control logic at a release at five lanes
and two at six, where the design's own testbench counts alone. Sections
19.6 and 21.6 of the implementation plan give the reasons. Three rest on
proofs. ``next_event`` of the output stage without reset rests on reasoning
without a proof, since the status snapshot clears with ``rst_core_n``.

12.5 Reset during an apply
--------------------------

No testbench run asserts rst_core_n while an apply is in flight. The reset
of the configuration word, cleared only while both resets are asserted,
covers that case by construction (design review, RV-4).

12.6 ID registers
-----------------

Revisions 3 to 5 read the same ID values as revision 2 (0x5452_5302 at
five lanes, 0x5452_5361 at six), so software cannot tell the revisions apart
by the ID register.

12.7 Clock tree
---------------

The clock tree draws 3.21 uW for each clocked pin at five lanes and
3.26 uW at six (run R38) against release 1.1's target of 2.0 uW, both
rows of ``signoff/pending``. Clock insertion is 3.40 ns and 3.38 ns at the
sign-off's reference, and the own clock check reads 3.300 to 3.785 ns over
the five-lane block's clk_core sinks, against the plan's 2 ns. Skew and
slew pass, and no limit applies to it. The five-lane block's macro clocks
arrive at most 0.120 ns ahead of their read registers against the plan's
0.3 ns, and timing is met at every corner.

12.8 Density and the kit's extra DRC rules
------------------------------------------

Density is not checked on the block. It is left to the chip, which adds the
fill. The kit's extra DRC rules and the sign-off command's ``--release``
run were not made on releases 1.9 and 1.10. The extra rules found no marker
on the layouts of releases 1.3 and 1.4.

12.9 Fault grading
------------------

The spares' stuck-at faults are untestable by construction, and no fault
grading was run.

12.10 Trailer proof
-------------------

The trailer proof assumes that the lanes' seeds have bit 63 low, which an
assertion of the RTL checks in simulation. Its run from any count reaches a
full count at once. The proof from reset alone cannot reach 65,535 seeds,
and only ends without a verdict on a bad case.

12.11 Lane clock-gate rule
--------------------------

The lane clock-gate rule is checked by a second testbench top, which the
sign-off command counts for coverage and mutants but not at a release. On
the RTL it judges each lane from its own pins as the plan states the rule.
The mutation check simulates a flattened netlist in which the lane pins have
no names, so there the top falls back to the looser rule of 48 empty cycles
of the block. The 22 entry gates inside each lane are judged by that rule
and during the seed reset, and never while their lane is idle, because
their clock stops with the lane gate.

12.12 Checks of the derivative
------------------------------

The derivative's lanes are not fenced, so the placer interleaves them in
the lane band. No RTL assertion checks the round-robin order of the
layer-3 grant or that a bank's read address is its granted lane's; every
seed is compared with the model.

12.13 Ready-until-reload check
------------------------------

The ready-until-reload check resolves two hclk cycles (40 ns), the lag that
the specification allows an APPLY read, so a port opening less early than
that passes.

12.14 Timing model comparison
-----------------------------

The timing models' comparison at the constraints' drive and load rests on a
limit derived by reasoning, which is wide for clock to output
(Woodbridge-TRS integration notes, section 9.3).

12.15 Power intent read-back
----------------------------

No tool on this machine reads the whole UPF. OpenROAD reads its domains and
clamp strategies, and the rest is read by the project's own recorder of its
commands.

12.16 Reset ports
-----------------

hresetn and rst_core_n have no port budget. Each is bounded inside the block
by a maximum delay of one clk_core period.

13 Documents
============

The documents of the block are listed below.

======================================== ================================================================
Document                                 Contents
======================================== ================================================================
Woodbridge-TRS interface specification   ports, formats, registers, power control, resets and concurrent
                                         requests, and what reads differently in each revision and in
                                         the six-lane derivative
Woodbridge-TRS implementation plan       units, memories, throughput, clocks, power domains, floorplan
                                         and budgets, the spare cells (section 16), revision 2's edit
                                         (section 17), the six-lane derivative (section 18) and
                                         revisions 3 to 5 (sections 19 to 21)
Woodbridge-TRS integration notes         pins, supply taps and their currents, clock arrivals, port
                                         budgets by mode, power sequence, resets, test, the hand-off
                                         views and their read-backs
Woodbridge-TRS design review             faults found in the plan and the RTL, their fixes and the tests
                                         or runs for each
Woodbridge-TRS runs                      the table of flow runs and their records
Woodbridge-TRS flow tools                the synthesis, layout, simulation and equivalence tools and the
                                         step that each runs
Woodbridge-TRS release notes             releases, rebuilds and open items
======================================== ================================================================
