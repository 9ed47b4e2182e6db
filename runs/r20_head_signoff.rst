..  ============================================================================
..  r20_head_signoff.rst : sign-off of the sharper bench and the proofs
..  ============================================================================

==================================================
R20: sign-off of the sharper bench and the proofs
==================================================

1 Run
=====

A fresh clone of commit b531d30, with an empty ``build/``, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, the same target as R18.
Against the release commit 384e203 it adds the record of R19, the proofs of
three surviving mutants (``make formal``), the lane clock-gate check judged
per lane, the watch of the restart after a soft reset and nine bad cases of
the bench. The RTL, constraints and flow are unchanged. The target took
74.2 minutes on eight threads, and the routed DEF is byte for byte that of
R18 (SHA-256 6776b6ea2bc7852e...).

2 Verdict
=========

The sign-off summary and the own checks' verdicts are below.

::

    PASS  design, size, structure, placement, bench, antenna, grid,
          coverage, crossings, macros, equiv, parasitics, electrical, slack,
          corners, power, lvs, routing, drc, exceptions, constrained,
          clocks, sdc, gatesim, mutants, ir, rtl, goals
    N/A   lock (no lock folder beside the clone), frozen, rebuilt, levels,
          faults, record (24 figures written)
    SIGNOFF PASS woodbridge_trs: 28 passed

    check_scan: PASS, every chain shifts its own length with the resets asserted in 14 cycles
    check_xprop: PASS, no control output unknown in 600 clk_core cycles after reset
    check_seed_off: PASS, no unknown reached an always-on register or an output
    check_clamps: passed, 106 seeder outputs through one clamp each
    check_bist: PASS, all 16 macros pass March C-
    check_clocks: passed

The 24 figures that the run wrote to runs/signoff.csv equal those of R18 in
every digit, so the figures of section 3 of the R18 record stand for this
commit too. The mutation check caught 28 of 30 and 18 of 20 as before (28
and 16 by the main bench alone), and the same four mutants survive: 18, 29,
91 and 99. The per-lane gate rule therefore killed no further mutant, since
the mutation check simulates a flat netlist in which the lanes' pins have no
names, and there the second top judges by the block-wide rule.

The sign-off folder of this run was emptied afterwards by a ``--release``
run that was started without its own ``--out`` and stopped after four
seconds (section 4 gives the release run proper). The verdicts above come from the run's console log, and the
figures from runs/signoff.csv, which that run did not touch.

3 CI of the head
================

A clean clone of commit 8f93db8, which adds the model comparison at every
corner and at the constraints' drive and load, passed ``.ci/run`` with an
empty HOME in 40.1 minutes. Its proofs ended in PASS (merger_trailer under
1 s, lane0_current 2 min, bist_hold 22 s), its routed DEF was again
6776b6ea2bc7852e..., and its model check passed 456 of 456 rows, with the
largest difference 11.10 ps where the tables begin and 20.90 ps at the drive
and load, as the integration notes give them.

4 Release run
=============

``signoff run signoff/woodbridge_trs.toml -j 8 --release --out
build/signoff/release`` then ran on the same build and ended in SIGNOFF PASS
with 29 passed (lock, frozen, rebuilt, levels and faults not applicable) in
58.7 minutes. Its record check compared the 26 figures with the
runs/signoff.csv that R20 wrote and passed. As at R18, its DRC left out the
kit's extra rules, since the release is over 10,000 cells; R19 ran them on
the same layout.
