..  ============================================================================
..  r27_release_1_2.rst : release 1.2 sign-off
..  ============================================================================

==============================
R27: release 1.2 sign-off
==============================

1 Run
=====

R27 is release 1.2 on a fresh clone of commit 503fae0, with build/ in a
new folder. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt the
design from synthesis to GDS, ran the sign-off command whole with the goals
of at most 100 mW at full occupancy and a worst hold slack of at least
0.05 ns, and then the own checks, in 2,131 s. ``signoff run
signoff/woodbridge_trs.toml -j 8 --release --out build/signoff/release``
then ran on the same build in 2,028 s. ``make handoff THREADS=8``
wrote the hand-off views and read each back. The routed DEF has SHA-256
cc422a2c4fe06d8c..., the same as the second build of run R26 in the
working checkout and the clean build of the same commit in run R28.

2 Result
========

The whole run ended in SIGNOFF PASS, and the release run too, with the
record of runs/signoff.csv compared.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv
   SIGNOFF PASS woodbridge_trs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS woodbridge_trs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The goals were lane_cycles 31025 (at most 31200), die_area_um2 5.4112e+06
(at most 5.65e+06), power_mw 90.442 (at most 100) and hold_slack_ns 0.11122
(at least 0.05). The lock check is not applicable in a clone outside the
project's workspace, and it passes in the working checkout. At a release
the command counts the design's own bench alone, which leaves the six
survivors of run R25 (18, 29, 90, 91, 96 and 98), each listed with its
cause in section 14.3 of the implementation plan. Every own check
passed on the same build:

.. code-block:: text

   check_scan: PASS, every chain shifts its own length with the resets asserted in 14 cycles
   check_xprop: PASS, no control output unknown in 600 clk_core cycles after reset
   check_seed_off: PASS, no unknown reached an always-on register or an output
   check_clamps: passed, 106 seeder outputs through one clamp each
   check_bist: PASS, all 16 macros pass March C-
   check_clocks: passed

The figures of release 1.2 against release 1.1's (run R23) are below.

=============================== ===================== =====================
Figure                          Release 1.1 (R23)     Release 1.2 (R27)
=============================== ===================== =====================
Setup, func / off / shift, slow +0.396 / +0.401 /     +0.418 / +0.409 /
(ns)                            +22.85                +22.71
Hold, func / off / shift, fast  +0.036 / +0.133 /     +0.111 / +0.129 /
(ns)                            +0.036                +0.111
Power, full occupancy (mW)      90.0                  90.4
Clock tree per clocked pin (uW) 2.77                  2.84
Clock latency, sign-off (ns)    2.93                  3.07
Clock skew, sign-off (ns)       0.377                 0.329
Port-register skew (ns)         0.134                 0.111
Own clock check, clk_core (ns)  2.576 to 3.250        2.744 to 3.369
Static drop, worst rail (%)     0.34                  0.35
Die (um)                        2939.52 x 1840.86     2939.52 x 1840.86
Utilization                     62.45%                63.15%
Cell area (mm2)                 2.059                 2.096
Synthesized cells               84,409                84,409
Spare cells                     none                  2,056 in 92 clusters
Coverage, lines / branches      99.1% / 98.6%         99.1% / 98.6%
Mutants, all / control          28 of 30, 17 of 20    28 of 30, 17 of 20
Mutants at release              28 of 30, 16 of 20    28 of 30, 16 of 20
=============================== ===================== =====================

The hand-off views were written and read back on this build in 446 s, each
read-back passing:

.. code-block:: text

   check_view_models: passed, 0 of 456 rows beyond their limit and not listed, 0 listed as open and
       0 listed rows covering no failing row in signoff/pending, largest difference 11.80 ps in start, 28.30 ps in drive
   check_view_sdc: func: spare flops with their clock tied, left unclocked: 192
   check_view_sdc: func: PASS
   check_view_sdc: off: PASS
   check_view_sdc: shift: PASS
   check_upf: passed, 2 domains, 2 isolation strategies, 31 commands, clamps 104 and 2, spare clamps 16 and 8

The abstract passed its read-back against the routed DEF. Compared with
release 1.1's abstract (run R26), it differs only in the antenna
properties of 237 of its 306 pins. The pin table equals release 1.1's. The
hand-off holds the spare table and its summary.

3 Not checked
=============

The kit's extra DRC rules and density were left out, as the configuration
sets for a design of this size. ``signoff run
signoff/woodbridge_trs_full_drc.toml -j 2 --only drc`` was started on this
build to run the extra rules once, and was stopped after 2 h 34 min
without a verdict, so that the release could land. It gives no result. The reference event's power was not run
on release 1.2. The spares were not fault graded.
