..  ============================================================================
..  r36_releases_1_5_1_6.rst : sign-off of revision 3, five and six lanes
..  ============================================================================

=====================================================
R36: releases 1.5 and 1.6, sign-off of revision 3
=====================================================

1 Runs
======

On a clean clone of commit 8333941 with an empty HOME, ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` built revision 3's five-lane block to GDS
and ran the sign-off command whole on it, and ``make six_signoff THREADS=8
SIGNOFF_FLAGS=--record`` did the same for the six-lane derivative. The
sign-off command's lines were these:

.. code-block:: text

   SIGNOFF PASS woodbridge_trs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  goals        3 of 4 items passed, 0 s
         fail power_mw: 110.92 (at most 110)
   SIGNOFF FAIL woodbridge_trs_six_lanes (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The five-lane block signs off. The derivative passes every check but its
power goal, which section 4 gives. Its routed DEF equals the working
checkout's byte for byte (SHA-256 57d7601e3d65...), as does revision 3's
(f500707efe0e...).

The own checks that follow the sign-off command in both targets failed in
the scan shift check, on a fault of the check (section 3). With that fixed
in commit b31f6df, the clone was brought to commit 2746406, whose changes
after 8333941 touch no layout input, and ``make rev3_checks rev3_function
rev3_lanes`` and ``make six_checks six_function six_proofs`` ran on the same
builds. runs/signoff.csv holds both blocks' recorded rows.

2 Figures
=========

The figures of both blocks are given below.

====================================== ================== ==================
Figure                                 Release 1.5        Release 1.6
====================================== ================== ==================
Setup at slow, func, off, shift (ns)   +0.530, +0.500,    +0.391, +0.413,
                                       +22.07             +23.33
Hold at fast, func, off, shift (ns)    +0.102, +0.129,    +0.102, +0.129,
                                       +0.102             +0.102
Power at full occupancy (mW)           94.60              110.92
Static drop, worst rail                0.36%              0.39%
Clock latency, skew at sign-off (ns)   3.24, 0.354        3.49, 0.329
Port-register skew (ns)                0.190              0.127
Utilization of the core                64.30%             61.61%
Die (um)                               3000.48 x 1878.66  3168.48 x 1984.50
Synthesized cells, registers           88,468, 20,763     97,703, 23,330
Longest event, reference, track        5,200, 5,424       3,967, 4,222
Coverage, lines and branches           99.1%, 98.6%       99.1%, 98.6%
Mutants, all and control               28 of 30, 18 of 20 28 of 30, 18 of 20
====================================== ================== ==================

At a release, where the design's own bench counts alone, the control
mutants are 17 of 20 at five lanes and 16 of 20 at six. The survivors are
those of plan section 19.6: ``next_event`` of the output stage without
reset, the arm of ``bist_hold``, the merger's window end and the push of a
layer-3 write entry. The own figures of the five-lane block are the clock
check's insertion of 3.110 to 3.568 ns (skew 0.458 ns over 20,441 sinks),
2,346 spares in 105 clusters within 194.4 um (seeder) and 153.9 um (strip),
and 18 chains of 1,246 or 1,247 flops (0 to 15), 472 (16) and 354 (17).

The workload run's power on revision 3's routed DEF, with
``signoff/woodbridge_trs_rev3_event.toml`` in the working checkout, is
81.92 mW, and on the derivative's (``make six_power_event``) 97.73 mW. The track case on release 1.4's RTL (revision 2 at six lanes)
takes up to 5,772 cycles, and on release 1.3's 6,909 (``make
rev3_bench_bad``).

3 The scan check on flops that both resets clear
================================================

The first own check after the sign-off failed:

.. code-block:: text

   check_scan: chain 17 cycle 845: scan_out 1, expected 0 (reset value)
   check_scan: failed, see build/rev3/checks/scan/sim.log

The check models each chain from the netlist, and it took a flop whose
reset cone holds both reset pins as cleared by either. Revision 3's
configuration word and its synchronizer are cleared only while both pins
are low, so they kept shifting where the model expected zero. The view
writer now evaluates each chained flop's reset pin with one pin low and
with both, in three-valued logic, and the model clears such a flop only
while both are low. The check then passed on both layouts (85 flops cleared
together at five lanes, 4,423 by the core reset and 204 by the bus reset),
and its bad case, a netlist without the reset bypass, still fails.

4 Power of the derivative
=========================

The derivative draws 110.92 mW against its goal of 110 mW and release 1.4's
108.93 mW (run R33).

========================== ============== ============== ==========
Group                      Release 1.4    Release 1.6    Change
                           (R33, mW)      (R36, mW)      (mW)
========================== ============== ============== ==========
Registers                  47.82          48.22          +0.40
Clock buffers              25.33          26.69          +1.36
SRAM macros                22.85          22.48          -0.37
Data buffers and inverters 7.73           8.09           +0.36
Other logic, gates, hold   5.20           5.45           +0.25
Total                      108.93         110.92         +1.99
========================== ============== ============== ==========

The 2,335 new registers sit behind the doublet entries' clock gates and
draw little, but the tree grew by 1,207 buffers, to 6,905. A trial in
release 1.4's outline (placed area 3.67 mm2, 64% utilization) drew 111.45
mW in a run of the power check alone, because its ECO rounds needed two
passes and more repair to reach +0.052 ns of setup. The miss stays open as
``woodbridge_trs_six_lanes:goals:power_mw`` in ``signoff/pending``, so
release 1.6 is not signed off. With the row listed, the same checks would
end SIGNOFF OPEN; the whole run was not repeated.

5 Hand-off
==========

``make rev3_handoff`` on the clone, at commit 8333941, wrote revision 3's
views, and every read-back passed: 456 of 456 model comparisons (largest 11.50 ps at the
table start, 12.80 ps at the drive and load), the abstract's 14 points, the
constraints of each mode and the power intent with 104 and 2 clamps and 18
and 9 idle spare clamps. ``make six_handoff`` on the working checkout's
build of the same DEF failed on three model rows, all in the list of open
items before this run:

.. code-block:: text

   check_view_models: FAIL func typ drive scan_ clk_core setup, model +0.0150 ns from the block, limit 0.0124 ns
   check_view_models: FAIL shift typ drive scan_ clk_core setup, model +0.0150 ns from the block, limit 0.0124 ns
   check_view_models: FAIL, the listed row woodbridge_trs_six_lanes.view_models.seed_.clk_core.hold covers no failing row

Release 1.4's shift-mode difference at seed_ready no longer appears, and
its row is removed. The scan inputs' setup at the typical corner is listed
in its place (15.0 ps over the block's against 12.4 ps). ``make
six_handoff`` on the clone at commit 2746406 then passed in 900 s, with the
two rows open, the largest other difference 10.30 ps at the table start and
17.60 ps at the drive and load, the abstract's 14 points and the
constraints of each mode (worst setup within 0.019 ns of the sign-off's in
off).

6 Not run
=========

The kit's extra DRC rules were not run on either new layout, and the
``--release`` run of the sign-off command was not made. The whole
derivative run was not repeated after the power goal was listed.

7 Landing test
==============

``.ci/run`` on a clean clone of commit 99728f1 with an empty HOME passed in
3,689 s, with revision 3's and the derivative's own equivalence proofs
outside ``make ci``, since both end without a verdict (Woodbridge-TRS
release notes, section 10.2). The commits after it change documents and
records only.
