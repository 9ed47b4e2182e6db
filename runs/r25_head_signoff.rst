..  ============================================================================
..  r25_head_signoff.rst : sign-off of release 1.1's layout at commit b80a7b6
..  ============================================================================

=====================================================
R25: sign-off of release 1.1's layout at b80a7b6
=====================================================

1 Run
=====

A fresh clone of commit b80a7b6 passed ``.ci/run`` with an empty HOME in
19 min. On its build, which routes the same DEF as the clone of R24
(SHA-256 cfb583f128fa82b0...), these ran with sign-off command 1.6d:

- ``make signoff THREADS=8`` (31 min): ``SIGNOFF PASS woodbridge_trs: 29
  passed``, the record compared with runs/signoff.csv (26 of 26 figures),
  and every own check passed (scan shift, four-state reset, seeder off,
  clamps, BIST, clocks).
- ``signoff run signoff/woodbridge_trs.toml -j 8 --release --out
  build/signoff/release`` (29 min): ``SIGNOFF PASS woodbridge_trs: 29
  passed``, the record compared.
- ``signoff run signoff/woodbridge_trs_full_drc.toml -j 2 --only drc --out
  build/signoff/full_drc``, the kit's DRC with its extra rules (section 4).
- ``signoff run signoff/woodbridge_trs.toml --only lock``, in the working
  checkout where the locked set lies beside it: ``PASS lock, 3 of 3``. The
  clone lies elsewhere, so its runs found no locked set and marked lock as
  not applicable.

The check lines of the ``--release`` run, as the command printed them
(excerpt of its output, lines cut at 100 characters; the lock line's
reason is paraphrased)::

    N/A   lock         (no locked set beside the clone; the command's path is left out here)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  bench        16 of 16 items passed, 81 s
    PASS  placement    3 of 3 items passed, 125 s
    PASS  antenna      1 of 1 items passed, 152 s
    PASS  crossings    12 of 12 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  coverage     3 of 3 items passed, 314 s
    PASS  grid         9 of 9 items passed, 345 s
    PASS  parasitics   3 of 3 items passed, 373 s
    PASS  electrical   28 of 28 items passed, 375 s
    PASS  slack        60 of 60 items passed, 380 s
    PASS  corners      15 of 15 items passed, 418 s
    PASS  macros       7 of 7 items passed, 609 s
    PASS  clocks       24 of 24 items passed, 706 s
    PASS  exceptions   3 of 3 items passed, 706 s
    PASS  constrained  26 of 26 items passed, 706 s
    PASS  sdc          30 of 30 items passed, 706 s
    PASS  power        4 of 4 items passed, 1022 s
    PASS  lvs          10 of 10 items passed, 1108 s
    PASS  routing      6 of 6 items passed, 1367 s
    PASS  gatesim      24 of 24 items passed, 1475 s
    PASS  ir           3 of 3 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 1612 s
    PASS  rtl          7 of 7 items passed, 1719 s
    PASS  mutants      2 of 2 items passed, 1739 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS woodbridge_trs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

2 Figures
=========

The figures equal R23's record: power 90.026 mW, setup slack +0.396 ns,
hold slack +0.036 ns, die 5,411,245 um2, 84,409 cells from synthesis, and
the own clock check's clk_core arrivals 2.576 to 3.250 ns (0.674 ns apart)
with hclk at 0.820 to 0.848 ns.

3 Mutants
=========

Both runs drew the same mutants. ``make signoff`` counts the lane
clock-gate top beside the bench and found five survivors: 18, 29, 91, 96
and 98. The release run counts the design's own bench alone, as the
command does at a release, and found a sixth, 90: ``~rst_n`` stuck at 0 in
the enable of lane 3's clock gate, so that the gate is closed during the
seed reset. The gate opens with the reset's release, and the bench sees no
difference at the ports. The lane clock-gate top fails it, since the rule
holds each lane gate open throughout ``rst_core_n``; why the bench cannot
see it was not proved. The control set is 17 of 20 with that top
and 16 of 20 by the bench alone, above the bar of 70% either way. R23's
record counted 16 of 20 by the bench alone too, which implies the same
sixth survivor in its release run, though its text names five.

4 The kit's extra DRC rules
===========================

``signoff run signoff/woodbridge_trs_full_drc.toml -j 2 --only drc`` ran on
this build's GDS from 04:18 to 06:38 (8,414 s) and ended with ``PASS drc,
3 of 3 items passed``; the command's verdict was SIGNOFF PARTIAL, as for
any run with ``--only``. No deck found a marker.

=========================== ============== =========== ==========================
Deck                        Threads        Time (s)    Markers
=========================== ============== =========== ==========================
main rules (front)          2              495         0
wells                       1              453         0
back-end rules              2              499         0
extra rules (maximal set,   1              8,043       0 (292 rule results, all
recommended rules included)                            0 errors)
=========================== ============== =========== ==========================

The GDS and database items passed as well. So release 1.1's layout is clean
under the kit's extra rules too, as release 1.0's was in run R19.

5 What was not checked
======================

Density was not checked, since the block carries no fill and the chip adds
it. The macro RM_IHPSG13_1P_512x32_c2_bm_bist is a black box to DRC and
LVS, as in every run of the project.
