..  ============================================================================
..  r23_release_1_1.rst : sign-off of release 1.1
..  ============================================================================

==========================================
R23: sign-off of release 1.1
==========================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit c31f690 (00:15 to 01:23, 67 min). It built the design from the RTL to
GDS, ran the sign-off command whole and then the own checks on the same
build. The sign-off ended with ``SIGNOFF PASS woodbridge_trs: 28 passed``,
the goals among them (power_mw 90.026 against at most 100, die area,
lane_cycles), and every own check passed. Its routed DEF is that of trial C
of run R22 byte for byte. ``signoff run signoff/woodbridge_trs.toml -j 8
--release --out build/signoff/release`` then ran on the same build (section
4). On the same build ``make power_event`` measured the reference event and
``make handoff`` wrote and read back the views.

2 Release 1.0 and 1.1
=====================

The figures of both releases are below. Release 1.0's are from run R18 and
R21.

=================================== =================== ===================
Figure                              1.0 (R18)           1.1 (R23)
=================================== =================== ===================
Cells from synthesis                103,948             84,409
Die (um)                            3001.44 x 1878.66   2939.52 x 1840.86
Utilization                         62.6%               62.5%
Power, full occupancy (mW)          157.4               90.0
Power, reference event (mW)         140.0               73.6
Registers / clock buffers (mW)      80.3 / 49.1         41.5 / 20.8
Tree per clocked pin (uW)           2.85                2.77
Setup slack, func / off / shift     +0.473 / +0.324 /   +0.396 / +0.401 /
(ns, slow)                          +22.02              +22.85
Hold slack, func / off / shift      +0.121 / +0.121 /   +0.036 / +0.133 /
(ns, fast)                          +0.121              +0.036
Clock latency, sign-off (ns)        3.12                2.93
Clock skew, sign-off (ns)           0.321               0.377
Port-register skew, sign-off (ns)   0.155               0.134
clk_core over all sinks, own check  2.727 to 3.365      2.576 to 3.250
(ns)                                (0.639)             (0.674)
Static IR drop, at 1.25 x           0.55%, 0.69%        0.34%, 0.42%
Coverage, lines / branches          99.1% / 98.6%       99.1% / 98.6%
Mutants, all / control              28/30, 18/20        28/30, 17/20
=================================== =================== ===================

The port skew is the spread of the clock at the port registers, and the
clock skew the sign-off's figure for the whole clock. The own check reads
every clk_core sink at slow with extracted parasitics.

The worst setup path in func (+0.396 ns at slow) runs inside lane 3, from
``p1_bin[4]`` to ``df_pending[2]``, in the lane's doublet stage, as at
release 1.0 a lane path. The worst hold path in func and shift runs from the binner's input head
register to a gated bin count: +0.036 ns at fast. The repair's hold margin
of 0.08 ns was not reached on it, and the flow's own timer read +0.029 ns
after the ECO.

3 Mutants
=========

The draw changed with the RTL. Five mutants survive: 18 (``bist_start``
arm of ``bist_hold``), 29 (``~p1_keep`` of lane 4), 91 (merger's
``~trailer_due``), 96 (``push`` stuck at 1 in the gate enable of layer-3
write entry 1 of bank 4) and 98 (lane 0's ``current_present``). 96 is new,
and ``formal/l3_write_entry`` proves the invariants that make it equivalent.
The others are release 1.0's 18, 29, 91 and 99 (renumbered). 108 mutants of
the control set were set aside by the command's rule and redrawn.

4 Release run
=============

``signoff run signoff/woodbridge_trs.toml -j 8 --release --out
build/signoff/release`` ran on the same build from 01:39 to 02:50 (71 min)
and ended with ``SIGNOFF PASS woodbridge_trs: 29 passed``, the record
compared with runs/signoff.csv among them. The mutation check drew the same
five survivors.

5 Hand-off views
================

``make handoff`` on the build wrote every view. The abstract check passed
(0 of 14 points fail) and the UPF read-back passed. The model comparison
found 24 of 456 rows beyond their limits, all hold: seed_ready by up to
40.9 ps, where the timer that writes the model and OpenSTA give one
sg13g2_a22oi_1 rise 33 ps apart (the timer's own analysis of the block
gives the model's value), and the AHB inputs by up to 0.4 ps over limits of
2.5 to 3.9 ps. They are listed in ``signoff/pending`` and reported as open.
The standalone constraints' check was stopped by that failure in this run.
CI of commit 0205a04 (clean clone, empty HOME, 44 min) rebuilt the same
layout and ran every view check: the standalone constraints pass in all
three modes, the abstract and the UPF pass, and the model comparison passes
with the 24 listed rows open.

6 What was not checked
======================

The kit's extra DRC rules were not run on this layout. The AHB hold rows
were not traced to a cell. Why the hold repair stopped short of its margin
on the binner's bin counts was not found.
