..  ============================================================================
..  r26_spares_hold.rst : spare clusters and hold margin, first builds
..  ============================================================================

=================================================
R26: spare clusters and the hold margin restored
=================================================

1 Run
=====

R26 holds the builds of release 1.2 in the working checkout, each from
synthesis to the ECO with ``make eco THREADS=8``, on the RTL and
constraints of release 1.1. The first build ran the flow of commit 29cd4d8
and was judged by the sign-off's layout, logic and timing checks alone. The
second ran the flow of commit 197586d, with the strip clusters' second
buf_2 and the tree script's fix below, and was judged by a whole sign-off
run (``signoff run signoff/woodbridge_trs.toml -j 8``), ``make handoff``,
``make own_checks`` and the new bad cases. Figures below are from the
second build unless the first is named. Its routed DEF is the one that the
release run R27 rebuilt.

2 Spares
========

Placement fixed 92 clusters after global placement, 84 on a 12 by 7 grid
over the seeder's rows and 8 along the strip, 2,056 cells in all with every
input tied low. The first build stitched 18,815 flops into the 18 chains
and left the 192 spare flops off them, and the sign-off's size, placement,
structure, equivalence, crossing, RTL, constraint and clock checks passed
with no entry for the spares. The spare table check of ``make eco`` gives
the reach on the routed design:

.. code-block:: text

   seed   84 clusters, 1848 spare cells; every one of 108292 standard cells within 249.2 um (Manhattan) of a cluster
   strip   8 clusters,  208 spare cells; every one of 5217 standard cells within 170.5 um (Manhattan) of a cluster
   spare_table: passed, 2056 spare cells in 92 clusters

The review of the plan (findings SP-1 to SP-15 of the design review) added
a second buf_2 to each strip cluster. With it, the tree script stopped with
``cts: no clock net for u_seed.u_binner.u_l2_bank[3].u_sram.u_macro``: its
walk from the macro's read registers towards the root ends at the planned
arrival, and every net up to there already drove eight pins. The walk now
goes on towards the root until it finds a net with room, and that macro is
clocked 0.394 ns ahead of its read registers against the plan's 0.3 ns.

The read-back of the standalone constraints then failed in every mode on
``check_setup: 192 unclocked register/latch pins``, the spare flops with
their clock tied low. The check now counts such a register when its clock
pin is held constant and the spare table lists it, and fails on any other,
which its new bad case shows. The power table groups the spare cells apart
for the same reason.

3 Hold
======

Routing left the worst fast-corner hold at +0.049 ns in the flow's timer
(the first build: +0.009 ns), below the 0.08 ns margin. One ECO round
repaired every endpoint under the margin and met it, so the stage stopped
after that round. The ECO record gives the round:

.. code-block:: text

   round  setup slow hold fast  cells   nets    router violations
   1      0.378      0.103      2771    5392    0
   cells added: 2771 (sg13g2_buf_1 2748, sg13g2_buf_2 8, sg13g2_dlygate4sd1_1 12, sg13g2_dlygate4sd2_1 3)
   nets whose wiring changed: 6306
     new nets: 2771
     nets with changed connections: 2523
     nets rerouted with unchanged connections: 1012, of them clock nets: 135

The worst endpoints before the round were a layer-3 macro's data and
address pins and the binner's bin counts, and after it the same macro's
address pins:

.. code-block:: text

   worst hold endpoints at the fast corner before:
       0.049  u_seed.u_l3_xbar.u_bank[7].u_sram.u_macro/A_DIN[26]
       0.052  u_seed.u_binner.g_count_layer[0].g_count_half[0].bin_count[300]$_DFFE_PN0P_/SCD
       0.058  u_seed.u_binner.g_count_layer[1].g_count_half[1].bin_count[150]$_DFFE_PN0P_/SCD
   worst hold endpoints at the fast corner after:
       0.103  u_seed.u_l3_xbar.u_bank[7].u_sram.u_macro/A_ADDR[0]
       0.108  u_seed.u_l3_xbar.u_bank[7].u_sram.u_macro/A_ADDR[5]
       0.111  u_seed.u_l3_xbar.u_bank[3].g_entry[0].data_held[8]$_DFF_P_/SCD

The macro pins carry the flow's further 0.1 ns of hold uncertainty, so
their slack reads 0.1 ns lower in the flow than in the sign-off. The router
rerouted 1,012 nets whose connections the round did not change, 135 of them
clock nets, which is why each round is timed again.

4 Result
========

The whole sign-off run on the second build ended in ``SIGNOFF PASS
woodbridge_trs: 30 passed``, with the new goal and the record of release
1.1 within its 2% (the slack figures there are within 2% of the period).

.. code-block:: text

   PASS  goals        4 of 4 items passed
           lane_cycles 31025 (at most 31200), die_area_um2 5.4112e+06 (at most 5.65e+06),
           power_mw 90.442 (at most 100), hold_slack_ns 0.11122 (at least 0.05)

The table below compares the figures with release 1.1's (run R23).

=============================== ===================== =====================
Figure                          Release 1.1 (R23)     R26
=============================== ===================== =====================
Setup, func / off / shift, slow +0.396 / +0.401 /     +0.418 / +0.409 /
(ns)                            +22.85                +22.71
Hold, func / off / shift, fast  +0.036 / +0.133 /     +0.111 / +0.129 /
(ns)                            +0.036                +0.111
Power, full occupancy (mW)      90.0                  90.4
Clock tree per clocked pin (uW) 2.77                  2.84
Clock skew, sign-off (ns)       0.377                 0.329
Port-register skew (ns)         0.134                 0.111
Own clock check, clk_core (ns)  2.576 to 3.250        2.744 to 3.369
Static drop, VSS (%)            0.34                  0.35
Utilization                     62.45%                63.15%
Instances without fill          111,997               115,581
=============================== ===================== =====================

The own checks passed on the same build (scan shift through the 18 chains,
four-state reset, seeder off, clamp trace with 106 clamped outputs and 24
idle spare clamps, BIST of all 16 macros, clock figures with 192 spare
flops held), as did every hand-off read-back (456 of 456 model comparisons,
the constraints of each mode, the abstract and the UPF with its 24 spare
clamps counted apart). The new bad cases failed as they must: a functional
flop off its chain in the netlist and in the checkpoint, a functional flop
in the spare names at stitching, the room limit, and a spare flop missing
from the table of the constraints' read-back.

5 Outline, pins and taps
========================

The abstract and the pin table were compared with release 1.1's, built
from commit c31f690 in a clone of its own. The pin table is identical
(SHA-256 0049f26a...). The abstract is identical in size, pins, pin shapes,
supply taps and obstructions, and differs only in the antenna properties of
237 of its 306 pins (partial metal area and side area), which follow the
wiring inside the block between each pin and its port buffer.

6 Not checked
=============

The kit's extra DRC rules and density were not run on this layout. No
fault grading of the spares was run. The stuck-at faults of the spares are
untestable by construction, as section 16.7 of the implementation plan
states.
