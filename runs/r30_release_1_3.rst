..  ============================================================================
..  r30_release_1_3.rst : release 1.3 sign-off, revision 2
..  ============================================================================

========================================
R30: release 1.3 sign-off, revision 2
========================================

1 Run
=====

R30 is release 1.3 on a fresh clone of commit 63e21d1, with build/ in a new
folder. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt release
1.2 from synthesis to GDS, checked its routed DEF against the committed
digest, synthesized revision 2's RTL, applied the edit on release 1.2's
routed database, compared the mask layers, ran the sign-off command whole
with ``signoff/woodbridge_trs_rev2.toml`` and then the own checks and
revision 2's proof, model and bench cases, in 2,077 s. ``signoff run
signoff/woodbridge_trs_rev2.toml -j 8 --release --out
build/signoff/release`` then ran on the same build in 1,797 s, and
``make rev2_handoff THREADS=8`` wrote revision 2's hand-off views and read
each back in 303 s.

2 Result
========

Release 1.2's routed DEF was rebuilt byte for byte, and revision 2's routed
DEF has SHA-256 737590434aa9..., the same as in run R29's clean build and
in the working checkout. The whole run and the release run (the last two lines)
ended in SIGNOFF PASS:

.. code-block:: text

   base_check: the routed DEF is release 1.2's (SHA-256 cc422a2c4fe06d8c...)
   PASS  frozen       8 of 8 items passed, 506 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS woodbridge_trs: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS woodbridge_trs: 30 passed; not applicable: lock, rebuilt, levels, faults

The frozen check found no change in the base layers, pins, pin order and
outline, nor in TopVia1, TopMetal1, TopVia2 and TopMetal2, with 8 cells
added, 8 removed, 0 resized, 0 moved and 28 nets rerouted. The goals were
lane_cycles 31025 (at most 31200), die_area_um2 5.4112e+06 (at most
5.65e+06), power_mw 90.457 (at most 100) and hold_slack_ns 0.11122 (at
least 0.05). The lock check is not applicable in a clone outside the
project's workspace, and it passes in the working checkout. Every own check
passed on the same build:

.. code-block:: text

   gds_layers: passed, no base layer differs
   spare_table: passed, 2048 spare cells in 92 clusters
   check_scan: PASS, every chain shifts its own length with the resets asserted in 14 cycles
   check_xprop: PASS, no control output unknown in 600 clk_core cycles after reset
   check_seed_off: PASS, no unknown reached an always-on register or an output
   check_clamps: passed, 106 seeder outputs through one clamp each
   check_bist: PASS, all 16 macros pass March C-
   check_clocks: passed
   check_floorplan: passed
   rev2_selftest_bad: fails as expected on eco/rev2/cases/selftest_bad
   rev2_formal: fails as expected on eco/rev2/cases/formal_bad/merger_trailer_never_set/
   rev2_bench_bad: fails as expected on eco/rev2/cases/bench_bad/release_1_2_rtl

The scan check found chain 4 one flop longer (1,126) with the truncated
register. The clamp trace counted 23 idle spare clamps, one fewer than
release 1.2, since the edit used one AND2 of strip cluster a03 as logic.
The clock check counted 191 spare flops with their clock tied and 18,498
clk_core sinks, one more than release 1.2.

The bench's 12 runs include the two seed-count cases in the overflow run,
which grew from 32,777 to 164,860 cycles. The bench, the gate simulation
of every run on the synthesized and the final netlist from four starts, and
the mutants, which repeat every run, ended 115 s, 1,648 s and 1,768 s after
the start of the run on eight threads, against 107 s, 1,641 s and 1,913 s
in release 1.2's run R27. The mutants were 28 of 30 and 17 of 20, with the
survivors of release 1.2 (section 14.3 of the implementation plan); no
mutant was drawn in the new logic.

The figures of release 1.3 against release 1.2's (run R27) are below.

=============================== ===================== =====================
Figure                          Release 1.2 (R27)     Release 1.3 (R30)
=============================== ===================== =====================
Setup at slow, func (ns)        +0.418                +0.418
Setup at slow, off (ns)         +0.409                +0.409
Setup at slow, shift (ns)       +22.71                +22.49
Hold at fast, func (ns)         +0.111                +0.111
Hold at fast, off (ns)          +0.129                +0.130
Hold at fast, shift (ns)        +0.111                +0.111
Power, full occupancy (mW)      90.44                 90.46
Clock tree per clocked pin (uW) 2.84                  2.84
Clock latency, sign-off (ns)    3.07                  3.07
Clock skew, sign-off (ns)       0.329                 0.329
Port-register skew (ns)         0.111                 0.111
Own clock check, clk_core (ns)  2.744 to 3.369        2.744 to 3.369
Static drop, worst rail (%)     0.35                  0.35
Utilization                     63.15%                63.15%
Synthesized cells               84,409                84,768
Spare cells                     2,056 in 92 clusters  2,048 in 92 clusters
Reach, seeder and strip (um)    249.2 and 170.5       249.2 and 170.5
Coverage, lines / branches      99.1% / 98.6%         99.1% / 98.6%
Mutants, all / control          28 of 30, 17 of 20    28 of 30, 17 of 20
=============================== ===================== =====================

The shift mode's worst output setup fell by 0.22 ns, from data_read to
ahb_hrdata[21] (+22.49 ns against 50 ns of hclk), because read data bit 1
loads data_read's buffer net (net6516) with about 180 um of wire, which the
other read data bits share. Hold in off rose by 0.6 ps (ahb_hwdata[26] to
config_q[69], the same path as at release 1.2). The other figures are
unchanged, since the router moved no net but the 28 that the edit changed.

The mask layers of revision 2's GDS against release 1.2's differ only in
Metal1 to Metal5 and Via1 to Via4 (integration notes, section 11). The
extraction and timing of the edit stage itself gave the same whole-block
slack before and after in every mode, and at least 0.16 ns of hold and
0.98 ns of setup on the changed logic. ``make signoff`` at commit 63e21d1
did not write that record, because its rule named the record before the
variable was set (fixed in commit c8751c3), so it was written on this build
after the runs, from the same layout. It equals the record of the working
checkout.

The hand-off views of revision 2 were written and read back, each
read-back passing:

.. code-block:: text

   check_view_models: passed, 0 of 456 rows beyond their limit and not listed, 0 listed as open and
       0 listed rows covering no failing row in signoff/pending, largest difference 9.10 ps in start, 28.30 ps in drive
   check_view_sdc: func: PASS
   check_view_sdc: off: PASS
   check_view_sdc: shift: PASS
   check_view_lef: passed, 0 of 14 points fail
   check_upf: passed, 2 domains, 2 isolation strategies, 31 commands, clamps 104 and 2, spare clamps 15 and 8

The abstract equals release 1.2's of run R27 byte for byte, antenna
properties included, since no port's net changed, and the pin table equals
release 1.2's. The hand-off's spare table is revision 2's, with 2,048
spares.

CI of commit c8751c3, whose flow and edit inputs are those of 63e21d1
(``.ci/run`` on a clean clone with an empty HOME, 1,416 s), built the same
routed DEFs of release 1.2 and revision 2, passed the frozen check and
proved revision 2's routed netlist equal to its RTL. CI of commits
b1dbd89 and bf77e98 passed again in 1,447 s and 1,442 s with the same DEFs.
Revision 2's routed DEF has come out the same in six builds (the working
checkout, R29, R30 and three CI runs).

3 Not checked
=============

The kit's extra DRC rules and density were left out of the whole run, as
the configuration sets for a design of this size. ``signoff run
signoff/woodbridge_trs_rev2_full_drc.toml -j 2 --only drc --out
build/signoff/rev2_full_drc`` ran the extra rules on the working
checkout's revision 2 layout, whose routed DEF is R30's (SHA-256
737590434aa9...), to a verdict in 8,656 s, with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8656 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
         note: density was not checked
   Number of DRC errors for maximum rule set: 0    (862 KLayout rules)

Density is left to the chip, which adds the fill. The reference event's power was measured after the
release runs (run R31). The spares and the new logic were not fault
graded.
