..  ============================================================================
..  r24_views_joint_inputs.rst : timing models as the sign-off times the block
..  ============================================================================

=====================================================
R24: timing models as the sign-off times the block
=====================================================

1 Run
=====

``.ci/run`` (``make ci THREADS=8``) ran on a fresh clone of commit cf06446
with an empty HOME and passed in 18 min. The commits after c31f690 change
no input of the layout, and the flow's own figures on this build are R23's:
setup +0.408 ns at slow and hold +0.029 ns at fast after the ECO. On that
build the clone was brought to commit 0bb698e and ``make handoff THREADS=4``
wrote the nine timing models again and ran every read-back. Figures below
are from that run unless another is named.

2 Cause of the listed hold rows
===============================

At R23 the model comparison found 24 of 456 rows beyond their limits, all
hold of seed_ready and of the AHB inputs, with the model the more
pessimistic. On the hold path of seed_ready in func at slow, one
sg13g2_a22oi_1 (B2 falling, Y rising, 4 fF) took 0.1138 ns in OpenSTA and
0.0807 ns in the router's timer. Both give the same arc from
``report_dcalc`` (0.1198 ns before the 0.95 early derate). The gate's A1
and B2 come from one signal, the select of a two-way choice, B2 through an
inverter. The router's timer by default times two inputs of a gate that
carry one signal as switching together (``set_joint_inputs 1``), which
speeds such a gate on an early path. With ``set_joint_inputs 0`` its path report gives 0.1138 ns, as
OpenSTA does. The sign-off times the block in OpenSTA, each input alone.

The models are now written with ``set_joint_inputs 0`` (flow/handoff.tcl),
so that they read as the signed-off block does. Nothing in the layout or its
sign-off changed.

3 Result
========

=============================== =========================== ===========================
Check                           R23 (models of c31f690)     R24 (models of 0bb698e)
=============================== =========================== ===========================
Model comparison                24 of 456 rows beyond their 456 of 456 pass; largest
                                limits, listed open         difference 11.10 ps (start),
                                                            22.00 ps (drive)
seed_ hold, func slow start     block 2.0145, model 2.0532  block 2.0145, model 2.0141
ahb\_ hold, func slow start     block 0.2311, model 0.2354  block 0.2311, model 0.2311
Standalone constraints          not run (stopped)           func, off and shift pass
Abstract, UPF                   pass                        pass
=============================== =========================== ===========================

The largest share of a limit used is 91%, by the clock to output of the
scan outputs on hclk at slow in shift (9.0 ps against 9.9 ps). The two rows
``view_models:seed_:clk_core:hold`` and ``view_models:ahb_:hclk:hold``
were taken out of ``signoff/pending``: with them still listed, the check
failed on both as listed rows that cover no failing row, as it must. Its
summary line now counts such rows apart from the rows beyond their limit.
The bad cases of the model check (late outputs, drive context, stale
listing), of the standalone constraints and of the abstract still fail as
expected on this build.

The router's timer, at its default, reads seed_ready's hold up to 41 ps
worse than the sign-off does. Which of the two readings is nearer the
silicon was not established. The sign-off's is OpenSTA's, and the models
now follow it, so a chip that times with them, or flat in OpenSTA, reads
the block as it was signed off.

4 The hold margin between global and detailed route
===================================================

Release 1.1 repairs hold with a margin of 0.08 ns on the global routes, and
the ECO repairs only a negative slack on the routed design. In the router's
timer at fast, the global-route database meets that margin: its worst hold
slack is +0.08 ns, at lane doublet and seed entries. The paths that are the
worst after routing had more there, and lost 90 to 130 ps between the
global-route estimate and the extraction of the routed wires:

============================================================== ========== ==========
Endpoint (fast, flow's timer)                                  Global     Routed
                                                               route (ns) (ns)
============================================================== ========== ==========
u_l3_xbar.u_bank[3].u_sram.u_macro/A_DIN[24]                   +0.12      +0.03
u_binner...g_count_half[1].bin_count[267]/SCD                  +0.15      +0.03
u_binner...g_count_half[0].bin_count[316]/SCD                  +0.18      +0.05
============================================================== ========== ==========

On these paths the data arrives 0.20 to 0.22 ns earlier after routing and
the clock 0.08 to 0.13 ns earlier, so the repair did not stop short: it reached its
margin against wires that routing then made faster. A hold repair to a
margin on the routed design, in the ECO, would restore it; it would change
the layout, and was not run.

5 What was not checked
======================

The whole sign-off was not run again, since no input of the layout or of
its sign-off changed. The kit's extra DRC rules were not run on this
layout. Section 4 probed three endpoints in the flow's own timer, which
leaves scan_en free and times each gate's joint inputs together; the
sign-off's worst hold path (the binner's input head to a gated bin count)
was not traced at global route.
