..  ============================================================================
..  r22_clock_tree_trials.rst : clock tree of release 1.1, trials
..  ============================================================================

=============================================
R22: clock tree of release 1.1, trials
=============================================

1 Runs
======

Each trial ran the flow from synthesis to the routed ECO on the RTL with the
176 register clock gates (commit c3add47 and later), at eight threads, and
then ``signoff run signoff/woodbridge_trs.toml -j 4 --only power`` on its
routed build with an output folder of its own. ``flow/power_table.py`` read
each power run. Power is at full occupancy in the window of the ``power``
run, typical corner, and every trial's run passed the power check.

2 The own trunk
===============

The clock-tree script of release 1.0 hung every seeder gate on two feeders
of at most eight pins and could not take the 106 first-level gates. A
rewrite kept the own trunk, put the gates on feeders with trees of their own
and evened the trees out by chains of small buffers in front of each root.
At size the chains took 3,366 buffers in four rounds and the latest register
reached 4.885 ns at slow, and the SRAM hook-up then found no clock net for a
binner macro (``cts: no clock net for u_seed.u_binner.u_l2_bank[0]``). The
trial was stopped there. The tree builder itself balances a branch behind a
gate with the gate's delay and its own tree, so the own trunk and the pads
were dropped and the builder takes both clocks from their ports.

3 Builder from the ports
========================

The trials below differ in outline, tree buffers, slew aim, cluster size and
skew bound. Latency and skew are the clock-tree stage's figures at slow over
the 18,465 clk_core registers. Tree is the power of the clock buffers and
gates of both clocks. Global route left no edge short of tracks in
any of them.

====== ======= ================== ============ ============= ======== ======= ===========
Trial  Outline Tree buffers, root Other        Latency, skew Power    Tree    Tree per
                                                (ns)          (mW)     (mW)    clocked pin
====== ======= ================== ============ ============= ======== ======= ===========
T2     1.0     2, 4, 8; 16                     3.430, 0.207  90.7     22.1    2.89 uW
A      1.1     2, 4; 8            slew 0.135   4.873, 0.365  92.5     23.7    3.11 uW
B      1.1     2, 4; 8            slew 0.135,  5.698, 0.203  100.2    31.1    4.07 uW
                                  clusters of
                                  40 um
D      1.1     4, 8; 16           hold 0.08    3.040, 0.253  91.6     23.0    3.01 uW
E      1.1     2, 4, 8; 16        hold 0.08    3.366, 0.166  92.7     24.2    3.17 uW
C      1.1     2, 4, 8; 16        hold 0.08,   3.054, 0.325  90.0     21.2    2.77 uW
                                  skew 0.30
====== ======= ================== ============ ============= ======== ======= ===========

Smaller buffers made the tree deeper, not lighter. Without buf_8 (A) the
builder needed 7,642 buffers against 5,747, and with 40 um clusters (B)
16,595, most of them buf_2, and latency rose to 5.7 ns. Without buf_2 (D) the
tree had fewer buffers but more buf_4, and drew about the same as E. The
skew bound moved the most. At 0.15 ns the builder delays the free branches
until they end with the deepest gated ones, three gates down in a lane, and
at 0.30 ns (C) it leaves them up to that much earlier, which removed 650
buf_8 and 3 mW of tree. C's settings are those of release 1.1.

At the 1.1 outline, a routed design with E's settings but the repair's old
hold margin of 0.03 ns passed sign-off's slack, electrical and clocks checks
(setup +0.242 ns, hold +0.014 ns at fast, port skew 0.119 ns). The hold
margin went to 0.08 ns for C, D and E because of that.

4 Tree per clocked pin
======================

No trial brought the tree below 2.77 uW for each clocked pin, against the
target of 2.0 uW. Release 1.0 drew 2.85 uW. The leaf buffers and their nets
take most of it. With a fanout limit of eight a leaf buffer serves six to
eight clock pins, and a buf_4 leaf draws about 7.5 uW with its net, about
1 uW a pin, before the four to five levels above it and the buffers that
balance the free branches against the gated ones. The target stays open
with C's figure (``signoff/pending``, a row of the project's own).

5 What was not checked
======================

Only C went on to the whole sign-off (run R23). The other trials were judged
by their power runs and the flow's own timing. Tree power differs by up to
0.3 uW a pin between T2 and E, which differ only in the outline, so the
placement alone moves this figure by about 10%.
