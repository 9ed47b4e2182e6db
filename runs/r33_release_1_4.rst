..  ============================================================================
..  r33_release_1_4.rst : release 1.4, the six-lane derivative
..  ============================================================================

===============================================
R33: release 1.4, the six-lane derivative
===============================================

1 Run
=====

R33 ran on a fresh clone of commit 99ce9ae, with build/ in a new folder.
``make six_signoff THREADS=8 SIGNOFF_FLAGS=--record`` built the derivative
from its sources to GDS, ran ``signoff run
signoff/woodbridge_trs_six_lanes.toml`` whole, then the own checks, the
derivative's function checks and the four proofs at six lanes, in 2,283 s.
A first attempt on the same clone was lost when the machine ran out of
memory with a CI run and the extra DRC rules beside it, after the layout
and 714 s of sign-off; the layout stages were kept and the sign-off ran
again from the start. The routed DEF has SHA-256 3562a92b043b..., the
same as the working checkout's build of run R32. ``signoff run
signoff/woodbridge_trs_six_lanes.toml -j 8 --release --out
build/signoff/woodbridge_trs_six_lanes_release`` then ran on the same
build in 1,906 s.

2 Result
========

The whole run ended in SIGNOFF PASS, with every own check passing after it:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1376 s
   PASS  ir           3 of 3 items passed, 1911 s
   PASS  mutants      2 of 2 items passed, 2008 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS woodbridge_trs_six_lanes: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The release run passed too, with the record compared:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1892 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS woodbridge_trs_six_lanes: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   check_route: woodbridge_trs_six_lanes.slack pass setup 0.130 ns, hold 0.100 ns at the flow's extraction
   check_route: woodbridge_trs_six_lanes.routing pass 0 router violations, 0 wiring faults
   check_floorplan: passed
   check_scan: PASS, every chain shifts its own length with the resets asserted in 14 cycles
   check_xprop: PASS, no control output unknown in 600 clk_core cycles after reset
   check_seed_off: PASS, no unknown reached an always-on register or an output
   check_clamps: passed, 106 seeder outputs through one clamp each
   check_bist: PASS, all 16 macros pass March C-
   check_clocks: passed

The goals were lane_cycles 30,570 (at most 31,200), power_mw 108.93 (at
most 110), die_area_um2 5,995,200 (at most 6,000,000) and hold_slack_ns
0.0997 (at least 0.05). The lock check is not applicable in a clone outside
the project's workspace. The survivors of the mutation check are listed
with their causes in section 18.10 of the implementation plan. At the
release, where the design's own bench counts alone, two more survive, a
mutant that keeps lane 3's clock gate closed during reset and one that
holds lane 5's gate open through flight_busy, which only the lane
clock-gate top catches, so the control draw catches 15 of 20 (75%,
against the bar of 70%). The
function checks passed (model self-test with 34 checks and its three bad
models, trailer proof in both tasks and its bad cases, and the bench on the
derivative and on each bad case), and so did the proofs lane0_current,
bist_hold and l3_write_entry at six lanes. runs/signoff.csv now holds the
derivative's 24 rows beside release 1.3's.

The figures of the derivative against release 1.3's (run R30) are below.

=============================== ===================== =====================
Figure                          Release 1.3 (R30)     Derivative (R33)
=============================== ===================== =====================
Setup, func / off / shift, slow +0.418 / +0.409 /     +0.162 / +0.110 /
(ns)                            +22.49                +23.29
Hold, func / off / shift, fast  +0.111 / +0.130 /     +0.100 / +0.112 /
(ns)                            +0.111                +0.100
Power, full occupancy (mW)      90.46                 108.93
Reference event (cycles, mW)    6,205, 74.15 (R31)    5,095, 85.03
Clock tree per clocked pin (uW) 2.84                  2.96
Clock latency, sign-off (ns)    3.07                  3.41
Clock skew, sign-off (ns)       0.329                 0.462
Port-register skew (ns)         0.111                 0.231
Own clock check, clk_core (ns)  2.744 to 3.369        3.169 to 3.683
Static drop, worst rail (%)     0.35                  0.41
Die (um)                        2939.52 x 1840.86     3091.68 x 1939.14
Utilization                     63.15%                61.12%
Cell area (mm2)                 2.096                 2.342
Synthesized cells               84,768                92,529
Spare cells                     2,048 in 92 clusters  2,522 in 113 clusters
Coverage, lines / branches      99.1% / 98.6%         99.1% / 98.6%
Mutants, all / control          28 of 30, 17 of 20    29 of 30, 17 of 20
Mutants at release              28 of 30, 16 of 20    29 of 30, 15 of 20
=============================== ===================== =====================

The reference event's power ran in the working checkout on the same
layout (``make six_power_event``, 324 s), and the power table of both
power runs is in section 18.7 of the implementation plan. The worst
arbiter and crossbar paths (section 18.6) are those of ``make
six_xbar_paths`` on the same layout:

.. code-block:: text

   grant into the round-robin masks     slow   setup    3.150  u_seed.u_lane[1].u_lane.r_bank[1]$_DFFE_PP_/Q -> u_seed.u_l3_xbar.u_bank[7].rr_mask[5]$_DFFE_PN1P_/D
   grant out of the round-robin masks   slow   setup    1.663  u_seed.u_l3_xbar.u_bank[6].rr_mask[0]$_DFFE_PN1P_/Q -> u_seed.u_lane[4].u_lane.credit[3]$_DFF_PN1_/D
   bank address multiplexer             slow   setup    1.630  u_seed.u_lane[3].u_lane.r_bank[0]$_DFFE_PP_/Q -> u_seed.u_l3_xbar.u_bank[3].u_sram.u_macro/A_ADDR[3]
   bank enable                          slow   setup    1.092  u_seed.u_lane[3].u_lane.r_bank[0]$_DFFE_PP_/Q -> u_seed.u_l3_xbar.u_bank[3].u_sram.u_macro/A_MEN
   layer-3 read data to the lanes       slow   setup    0.460  u_seed.u_l3_xbar.u_bank[1].u_sram.u_macro/A_DOUT[14] -> u_seed.u_l3_xbar.u_bank[1].u_sram.dout[14]$_DFF_P_/D

3 Release 1.3 on the same checkout
==================================

The shared flow scripts and checks changed for the derivative, so ``make
signoff THREADS=8`` ran for release 1.3 on the same clone after the
derivative's runs, in 2,013 s. It rebuilt release 1.2 to GDS, whose routed
DEF matched the committed digest, built revision 2 on it, whose routed DEF
matched run R30's digest, and ended as R30 did:

.. code-block:: text

   base_check: the routed DEF is release 1.2's (SHA-256 cc422a2c4fe06d8c6e4b3346490b57149f3f54908fa7600eba6c1c21a96f2ed6)
   rev2_check: the routed DEF is release 1.3's (SHA-256 737590434aa9209ea00b8ef8b5d8e5e0d0d3022194a6d16bcc54382f8374af6d)
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS woodbridge_trs: 30 passed; not applicable: lock, rebuilt, levels, faults

Every own check and revision 2's function checks passed after it. Its
figures equal R30's: setup +0.418, +0.409 and +22.49 ns, hold +0.111,
+0.130 and +0.111 ns, 90.46 mW, clock skew 0.329 ns, port skew 0.111 ns
and a drop of 0.35%.

4 Hand-off views
================

``make six_handoff THREADS=8`` wrote the derivative's views on the same
clone and failed on three rows of the model comparison:

.. code-block:: text

   check_view_models: FAIL shift fast start seed_ clk_core hold, model -0.0095 ns from the block, limit 0.0075 ns
   check_view_models: FAIL shift slow start seed_ clk_core hold, model -0.0282 ns from the block, limit 0.0181 ns
   check_view_models: FAIL shift typ start seed_ clk_core hold, model -0.0175 ns from the block, limit 0.0113 ns

The shift-mode model's hold of a falling seed_ready is short by these
amounts, while its rising hold and the func and off models match the block
within 1 ps (2.4641 against 2.4634 ns at slow in func, 2.4352 in shift).
The cause in the model writer was not found in the time of the release.
The rows were listed in ``signoff/pending`` under the derivative's name
(commit 26c71d8), the clone was brought to that commit, and ``make
six_handoff THREADS=4`` ran again in 642 s. The layout stages ran again,
since the interface specification had changed in prose, and gave the
same routed DEF, and every read-back passed:

.. code-block:: text

   check_view_lef: passed, 0 of 14 points fail
   check_view_sdc: func: worst setup slack 0.131 ns, sign-off 0.162 ns, difference 0.031 ns, limit 0.160 ns
   check_view_models: passed, 0 of 456 rows beyond their limit and not listed, 3 listed as open and 0 listed rows
                      covering no failing row in signoff/pending, largest difference 28.20 ps in start, 24.30 ps in drive
   check_upf: passed, 2 domains, 2 isolation strategies, 31 commands, clamps 104 and 2, spare clamps 18 and 9
   handoff: 9 timing views, abstract, standalone constraints and routed design in .../build/six_lanes/handoff

5 Extra DRC rules (R34)
=======================

``make six_full_drc`` copied the routed layout of the working checkout's
build, whose DEF is R33's (SHA-256 3562a92b043b...), and ran the kit's
extra rules on it with ``signoff/woodbridge_trs_six_lanes_full_drc.toml
--only drc`` on two threads, to a verdict in 10,006 s, beside the runs
above:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10006 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
         note: density was not checked
   deck pass ran 862 KLayout rules; markers in .../woodbridge_trs_six_lanes_full_drc/drc

A first start of the same run was lost with the machine's memory at 20:35.
Density is left to the chip, as for release 1.3.

6 CI
====

``.ci/run`` on a fresh clone of commit 26c71d8, with an empty HOME, passed
in 2,282 s (38 min), against 24 min before the derivative. ``make
six_ci`` took about 12 minutes of it: the derivative's bench with coverage
and mutants about 6 minutes, its synthesis and the whole flow through
detailed routing and the ECO rounds to GDS about 2 minutes, then the route
check, early sign-off, floorplan check and equivalence (EQUIVALENT). The
routed DEFs of release 1.2 (cc422a2c...), revision 2 (737590434aa9...) and
the derivative (3562a92b043b...) were those of the runs above.
