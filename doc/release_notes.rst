..  ============================================================================
..  release_notes.rst : releases, rebuilds and open items
..  ============================================================================

============================
Woodbridge-TRS release notes
============================

1 Releases
==========

Woodbridge-TRS is the triplet seeder of a Level-2 tracking-trigger ASIC, one
flat block (``woodbridge_trs``) in IHP SG13G2 at 125 MHz with 16 SRAM
macros. Its seeding core is on the switched rail VDD_SEED, and the ports,
registers and clamps sit in an always-on strip along the south edge. Each
release was signed off by ``make signoff`` on a fresh clone of its commit,
and the table of Woodbridge-TRS runs records every run.

The releases are listed below. The cells are those of each release's
synthesis, from the table of runs.

======= ======== ==== ======== ================================================
Release Commit   Run  Cells    Change
======= ======== ==== ======== ================================================
1.0     384e203  R18  103,948  First release, with a die of 3001.44 by 1878.66
                               um and the same pins, supply taps and scan
                               chains, in the same order, as later releases
                               (Woodbridge-TRS integration notes, section 1)
1.1     c31f690  R23  84,409   Power goal, with the register clock gates and
                               the clock tree of trial C of run R22, and a die
                               of 2939.52 by 1840.86 um with the same pins and
                               taps
1.2     503fae0  R27  84,409   92 clusters of spare cells and the hold margin
                               on the routed design, with release 1.1's die,
                               pins and taps
1.3     63e21d1  R30  84,768   Revision 2, made in the metal and via layers of
                               release 1.2 alone (trailer bit [61] and the ID
                               0x5452_5302). The layout holds release 1.2's
                               cells.
======= ======== ==== ======== ================================================

2 Release 1.4, the six-lane derivative
======================================

Release 1.4 is the six-lane derivative of Woodbridge-TRS, a full-mask block
in its own outline with revision 2's function.

The derivative serves a second chip that runs at a higher event rate. It
is built from revision 2's sources with the patches of ``six_lanes/``
(six lanes, ID 0x5452_5361 and a testbench with its own lane count), laid
out by the shared flow with its own settings file in a die of 3091.68 by
1939.14 um, and signed off with ``signoff/woodbridge_trs_six_lanes.toml``.
Section 18 of the Woodbridge-TRS implementation plan derives its sizes,
outline, bands, budgets, clock tree, power and spares, and section 12 of
the integration notes gives its supplies, clocks and views. Release 1.3
stays as it was: the shared scripts and checks that changed for the
derivative leave release 1.2's routed DEF and revision 2's byte for byte
the same, and ``make signoff`` passes on the same clean checkout (run
R33).

The derivative's routed layout is shown below, with cells coloured by
placement density (``make six_picture``).

.. image:: images/woodbridge_trs_six_lanes.png
   :width: 640

The derivative's results against release 1.3's are given below.

=============================== ===================== =====================
Figure                          Release 1.3 (R30)     Release 1.4 (R33)
=============================== ===================== =====================
Lanes, ID                       5, 0x5452_5302        6, 0x5452_5361
Reference event (cycles)        6,205                 5,095
Power, full occupancy (mW)      90.46                 108.93
Setup, worst mode, slow (ns)    +0.409                +0.110
Hold, worst mode, fast (ns)     +0.111                +0.100
Die (um)                        2939.52 x 1840.86     3091.68 x 1939.14
Synthesized cells               84,768                92,529
=============================== ===================== =====================

The items that stay open on the derivative are these.

- Power at full occupancy is 108.93 mW against the goal of 110 mW. The
  estimate before the layout was 102 to 103.5 mW. The sixth lane cost
  8.5 mW, close to its estimate, but the layer-3 macros drew 40% more
  than at five lanes where 20 to 30% was assumed, because the power run
  keeps the banks busy in 68.1% of its cycles against 57.6%.
- The clock tree draws 2.96 uW for each clocked pin against the target of
  2.0 uW, and clock insertion is 3.41 ns at the sign-off's reference
  register (3.169 to 3.683 ns over all sinks) against the plan's 2 ns, for
  the reasons of plan section 18.8.
- The reference event takes 5,095 cycles against the bound of 5,200, a
  margin of 2.0%.
- The lanes are not fenced. The timing-driven placer spreads each lane
  over the lane band and interleaves the six, as it does the five of
  release 1.3, so they do not stand in the index order in which the
  crossbar and merger serve them.
- No RTL assertion checks the round-robin order of the layer-3 grant or
  that a bank's read address is its granted lane's. The crossbar's
  assertions check one grant per bank, a grant only to a requester and the
  return latency, and every seed is compared with the model.
- Four mutants survive the whole run, each on a proof (plan, section
  18.10). Two lane clock-gate mutants, one keeping lane 3's gate closed
  during reset and one holding lane 5's gate open through flight_busy, are
  caught only by the lane clock-gate top, so they survive where the
  design's own bench counts alone (15 of 20 control mutants at the
  release, against the bar of 70%). The case sparse_bins, which kills a
  mutant of the layer-2 walker, runs in the derivative's bench only; the
  five-lane bench has the same gap and release 1.3's cases are unchanged.
  The list of cases that must arm the rotation check is kept in the
  testbench by hand.
- After the clock tree, layer-2 banks 1 and 2 are clocked 0.04 ns ahead of
  their read registers against the plan's 0.3 ns. Setup passes in every
  mode.
- The hand-off read-back passes on every view, but 3 of 456 model
  comparisons are open. In shift mode the timing model's hold of a falling
  seed_ready is 9.5, 17.5 and 28.2 ps under the block's at the fast,
  typical and slow corner, beyond limits of 7.5 to 18.1 ps, while its
  rising hold and the func and off models agree within 1 ps. The cause in
  the model writer was not found. The rows stand in ``signoff/pending``
  under the derivative's name, and the chip must allow 30 ps more hold at
  seed_ready when it times scan shift with the model.
- As at release 1.3, density is left to the chip and no fault grading was
  run.

3 Release 1.3, revision 2
=========================

Release 1.3 (commit 63e21d1) is the first change of function on release
1.2's base layers, made in the metal and via layers alone. Trailer bit [61]
now tells that an event sent more seeds than the seed count holds, because
in revision 1 a receiver cannot tell 65,535 seeds from more. The ID register
reads 0x5452_5302. The Woodbridge-TRS interface specification gives both
revisions and what reads differently in revision 1.

The RTL, testbench, model and proof changes are patches in ``eco/rev2``,
which make applies to a copy. The edit list ``eco/rev2/edit.tsv`` wires
eight spare cells of release 1.2 (six in seeder cluster s16 and two in strip
cluster a03) on release 1.2's routed database, and only the 28 changed nets
are routed again (Woodbridge-TRS implementation plan, section 17).

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 63e21d1 (run R30) rebuilds release 1.2, checks that its routed DEF is
release 1.2's byte for byte, builds revision 2 on it and ends in SIGNOFF
PASS with ``signoff/woodbridge_trs_rev2.toml``. That configuration holds the
same limits and goals as release 1.2, revision 2's RTL and synthesis, and a
frozen base checked against release 1.2's routed DEF (base layers, pins, pin
order, outline, and every shape of the layers above the signal layers).
Every own check passes on the same build, and the ``--release`` run passes
on it. runs/signoff.csv holds R30's figures.

Commit c8751c3 makes ``make rev2_eco`` write the edit's record, which R30
wrote on the same build afterwards, and tidies a summary line. Later commits
add the reference event's power run of revision 2 (``make
rev2_power_event``, which is not part of CI or ``make signoff``), documents
and records, and commit bf77e98 clears the equivalence job's old logs by
pattern. CI (``.ci/run`` on a clean clone with an empty HOME) passed on
commits c8751c3, b1dbd89 and bf77e98, in 24 minutes each, and built the same
routed DEFs of release 1.2 and revision 2 each time. Up to commit 290ea4f,
the commits after bf77e98 change the README, the run records and the layout
picture only.

The layout picture of the README is the routed design of revision 2, drawn
by ``make readme_picture PICTURE_DEF=build/rev2/eco/woodbridge_trs.def`` on
the DEF that runs R29 and R30 and CI built (SHA-256 737590434aa9...). Cells
are coloured by placement density. The layer-1 and layer-2 bank columns are
at the west and east edges, the two layer-3 rows and the lane band lie
between them, and the always-on strip is at the bottom. The small bars
spread over the die are the spare clusters. Revision 2 moves no cell, so
release 1.2's picture is the same.

The figures of release 1.3 against those of release 1.2 are given below.
Each column names its run and commit, and a cell that rests on another run
names it. The run records of R27 and R30 compare each release with the one
before.

================================ ================================== ==================================================
Target                           Release 1.2 (R27, 503fae0)         Release 1.3, revision 2 (R30, 63e21d1)
================================ ================================== ==================================================
Function of revision 2           revision 1                         bench with the 65,535 and 65,536-seed cases and
                                                                    the ID read, model self-test and trailer proof
                                                                    pass; each fails on release 1.2's RTL or on a
                                                                    broken bit; met
Metal-only change                not applicable                     frozen check: base layers, pins, pin order,
                                                                    outline and TopVia1 to TopMetal2 unchanged; 8
                                                                    spares renamed (8 added, 8 removed by name), 0
                                                                    resized, 0 moved, 28 nets rerouted; GDS layer
                                                                    comparison: only Metal1 to Metal5 and Via1 to Via4
                                                                    differ; met
Equivalence                      proved by sign-off and by the own  revision 2's routed netlist: sign-off proves it
                                 equivalence run; met               equal to revision 2's synthesized netlist and
                                                                    compares it with its RTL (220 of 58,941 points by
                                                                    random runs); the own equivalence run proves it
                                                                    equal to its RTL; met
Clock, setup                     func +0.418, off +0.409, shift     func +0.418, off +0.409, shift +22.49 ns; met
                                 +22.71 ns; met
Clock, hold                      func +0.111, off +0.129, shift     func +0.111, off +0.130, shift +0.111 ns at fast;
                                 +0.111 ns at fast; met             met
Full-occupancy power             90.44 mW; met                      90.46 mW; met
Clock tree per clocked pin       2.84 uW; open, in signoff/pending  2.84 uW; open, in signoff/pending
Reference event                  6,205 cycles; met (power not       6,205 cycles; power 74.15 mW (R31, a6712ab,
                                 measured)                          working checkout on R30's layout); met
Cells                            84,409 synthesized; met            84,768 synthesized from revision 2's RTL; the
                                                                    layout is release 1.2's cells; met
Outline and utilization          2939.52 x 1840.86 um, 63.15%; met  the same die, pins and taps, 63.15%; met
Spare cells                      2,056 in 92 clusters; reach 249.2  2,048 left in the same 92 clusters; reach
                                 um (seeder), 170.5 um (strip); met unchanged; met
Static IR drop                   0.35% at 90.44 mW, 0.43% at 1.25   0.35% at 90.46 mW, 0.43% at 1.25 x; met
                                 x; met
Clock tree, sign-off             latency 3.07 ns, clock skew 0.329  latency 3.07 ns, clock skew 0.329 ns,
                                 ns, port-register skew 0.111 ns;   port-register skew 0.111 ns; met
                                 met
Clock tree, own check            2.744 to 3.369 ns, 0.626 ns apart; 2.744 to 3.369 ns, 0.626 ns apart, 18,498 sinks
                                 own check passes                   with the new leaf; own check passes
Seeder-off four-state simulation 106 outputs unknown, clean; met    106 outputs unknown, clean; met
Clamps                           106 clamps and 24 idle spare       106 clamps and 23 idle spare clamps; met
                                 clamps; met
BIST on the final netlist        pass; met                          pass; met
Scan                             18 chains of up to 1,125 flops,    18 chains, chain 4 of 1,126 flops with the
                                 192 spare flops off them; met      truncated register, 191 spare flops off them; met
DRC, LVS, routing, antennas      clean; met (extra rules: stopped   clean; extra rules on revision 2's layout: 862
                                 after 2 h 34 min without a         rules, 0 markers (recorded with R30, run in the
                                 verdict, open)                     working checkout on R30's DEF); met
Bench, coverage, mutants         99.1% / 98.6%; mutants 28 of 30    revision 2's bench, 12 runs: 99.1% / 98.6%;
                                 and 17 of 20; met                  mutants 28 of 30 and 17 of 20 (16 of 20 at the
                                                                    release); met
Hand-off views                   all read-backs pass, 456 of 456    all read-backs pass, 456 of 456 model comparisons;
                                 model comparisons; spare table in  abstract and pin table equal release 1.2's; spare
                                 the hand-off                       table after the edit; met
================================ ================================== ==================================================

The following were closed at release 1.3:

- the kit's extra DRC rules on the layout that the chip tapes out
- revision 2's function (trailer bit 61 and the ID) in the interface
  specification, with what reads differently in revision 1
- its RTL, testbench, model and proof as patches applied to a copy
- the edit, derived from the cones of the changed points and made from eight
  spares on release 1.2's routed database
- its findings MC-1 to MC-11 in the design review, each with its run
- the frozen check against release 1.2's routed DEF and the layer-by-layer
  comparison of the GDS
- the own checks and the hand-off on the changed layout
- the check that make rebuilds release 1.2's routed DEF byte for byte

4 Release 1.2
=============

Release 1.2 (commit 503fae0, run R27) is the base that the chip holds. It
added 92 clusters of spare cells and the hold margin on the routed design.
Its RTL, testbench, cases, constraints and flow scripts stay as they are, so
that ``make`` rebuilds its routed database. ``make base_check`` compares the
DEF's SHA-256 with ``eco/base_def.sha256``, from the clean build of run R28.

The following were closed at release 1.2 and are unchanged since:

- the spare clusters and their findings EB-1 to EB-5 and SP-1 to SP-15 in
  the design review
- the hold margin on the routed design
- the ECO record of each round

5 Releases 1.1 and 1.0
======================

Release 1.1 (commit c31f690, run R23) closed the power goal, the power
table, the register clock gates and their findings PR-1 to PR-9 in the
design review, and the timing models as the sign-off times the block (run
R24). Its clock tree is trial C of the five clock-tree trials of run R22.
Run R25 signed off commit b80a7b6 with sign-off command 1.6d on release
1.1's layout, and the kit's extra DRC rules found no marker on it.

Release 1.0 (commit 384e203, run R18) closed the second review's cases SR-4
to SR-6 and the lane clock gate's rule. The kit's extra DRC rules ran on its
layout to their end in 5 h 35 min with no marker (run R19). Run R20 is
``make signoff`` on a fresh clone of commit b531d30, which adds the proofs
and the sharper testbench to the release, with the same layout and figures.
Run R21 gives release 1.0's power by cell group and unit.

Both releases stay as they were signed off.

6 Rebuilding a release
======================

Each release is rebuilt by the command below, from the checkout that the
table names. Every command ends with the sign-off command and the own checks
on the same build.

======= ============================== ============================================ ====================================
Release Checkout                       Command                                      Result
======= ============================== ============================================ ====================================
1.3     this checkout                  ``make signoff``                             release 1.3 on release 1.2's rebuilt
                                                                                    base
1.3     clean checkout of commit       ``make signoff THREADS=8                     as in run R30
        63e21d1                        SIGNOFF_FLAGS=--record``
1.2     this checkout                  ``make signoff_1_2``                         release 1.2's own sign-off on the
                                                                                    base that make rebuilds, not run
                                                                                    since R27, whose layout it rebuilds
1.2     clean clone of commit 503fae0  ``make signoff THREADS=8``                   release 1.2 as released
1.1     clean clone of commit c31f690  ``make signoff THREADS=8``                   release 1.1 as signed off in R23
1.0     clean clone of commit 384e203  ``make signoff THREADS=8``                   release 1.0 as signed off in R18
======= ============================== ============================================ ====================================

7 Building and testing
======================

7.1 Landing test
----------------

The test command is ``make ci``, which ``.ci/run`` calls as ``make ci
THREADS=8`` on a clean checkout with an empty HOME. Its steps are listed
below in the order in which they run.

========================== ============================================================================
Step                       Checks
========================== ============================================================================
``make bench``             the sign-off command on the testbench, coverage and mutants (``signoff run
                           signoff/woodbridge_trs.toml --only lock,design,bench,coverage,mutants``)
``make formal``            the proofs of ``formal/``
``make eco``               the flow at full size through the ECO and GDS, with the ECO record and the
                           spare table check
``make base_check``        the routed DEF is release 1.2's
``make check_route``       slack, router violations and wiring faults against ``signoff/pending``, and
                           the same check on its bad case
``make early``             early sign-off on the placed DEF
``make check_floorplan``   the floorplan and scan targets, and the spare cases
``make equivalence``       the routed netlist equals the RTL
``make handoff``           the hand-off views with their read-back checks
``make rev2_ci``           revision 2's testbench, its proof, model self-test and their bad cases, the
                           edit on the routed design, the check that revision 2's routed DEF is release
                           1.3's, the sign-off's frozen check, the comparison of the mask layers, the
                           equivalence of the changed netlist with the changed RTL, and the bad cases
                           of the edit's own checks
``make six_ci``            the six-lane derivative in ``build/six_lanes``: its testbench and function
                           checks, its synthesis with the count of cells by unit, the flow through
                           detailed routing and the ECO rounds, the route check, early sign-off on the
                           placed DEF, the floorplan check and the equivalence of the last netlist with
                           the derivative's RTL
========================== ============================================================================

7.2 Sign-off
------------

``make signoff`` rebuilds release 1.2 to GDS, checks its routed DEF (``make
base_check``), builds revision 2 on it and checks that revision 2's routed
DEF is release 1.3's (``make rev2_check``, against ``eco/rev2_def.sha256``
from run R30's clean build). It then runs the sign-off command whole with
``signoff/woodbridge_trs_rev2.toml`` and the own checks on revision 2's
layout (``make rev2_checks rev2_function``), which are listed below:

- scan shift through all 18 chains
- four-state reset
- seeder-off simulation with every VDD_SEED output unknown
- the clamp trace
- BIST of all 16 macros
- clock and utilization figures
- revision 2's proof, model and testbench cases

``SIGNOFF_FLAGS=--record`` writes runs/signoff.csv from the run. ``make
signoff_1_2`` does the same for release 1.2 alone with
``signoff/woodbridge_trs.toml``. ``make formal`` runs the proofs of
``formal/`` on the RTL. ``make bad_cases`` shows each own check, each view
check, each proof, the testbench's reload and lane clock-gate checks and
revision 2's checks failing on their own bad inputs, and ``make
check_bench_bad`` runs the testbench's cases alone, from the sources.

The six-lane derivative is built in ``build/six_lanes`` from revision 2's
patched sources with the patches of ``six_lanes/`` applied on top, so that
the results of release 1.2 and revision 2 stay where they are. ``make
six_signoff`` builds it to GDS, runs the sign-off command whole with
``signoff/woodbridge_trs_six_lanes.toml`` and then the own checks and the
derivative's function checks. ``make six_release`` runs the sign-off
command's ``--release`` run on the same build. ``make six_full_drc`` copies
the derivative's routed GDS, DEF and netlist to ``build/six_lanes/full_drc``
and runs the kit's extra DRC rules on them with
``signoff/woodbridge_trs_six_lanes_full_drc.toml``.

7.3 Make targets
----------------

The targets of release 1.2's flow and checks are given below.

====================== ========================================================================
Target                 Result
====================== ========================================================================
``synth``              synthesized netlist
``floorplan``          floorplan, with ``pdn``, ``place``, ``cts``, ``grt`` and ``drt`` for the
                       later layout stages
``eco``                routed ECO and the GDS
``handoff``            hand-off views in ``build/handoff/`` with their read-backs
``check_route``        route check
``check_floorplan``    floorplan and scan target check
``check_domains``      power domain check
``equivalence``        equivalence of the routed netlist with the RTL
``early``              early sign-off
``bench``              sign-off command on the testbench
``pictures``           layout pictures (``readme_picture`` for the README's)
``pin_table``          pin table
``tap_currents``       supply tap currents
``power_event``        power of the reference event (``signoff/woodbridge_trs_event.toml``)
``power_table``        power by cell group, unit and rail, and register loads, for both power
                       runs
====================== ========================================================================

Revision 2's targets, in ``eco/eco.mk``, are given below.

==================== ==========================================================================
Target               Result
==================== ==========================================================================
``rev2_src``         the patched copy of the sources in ``build/rev2/src``
``rev2_synth``       revision 2's synthesized netlist
``rev2_cones``       the derivation report ``eco/rev2/cones.txt``
``rev2_eco``         the edit, its record and the spare table
``rev2_check``       check that revision 2's routed DEF is release 1.3's
``rev2_layers``      comparison of the mask layers with release 1.2's GDS
``rev2_equivalence`` equivalence of the changed netlist with the changed RTL
``rev2_checks``      the own checks on revision 2's layout
``rev2_handoff``     revision 2's hand-off views in ``build/rev2/view/handoff/``
``rev2_function``    revision 2's proof, model and testbench cases
``rev2_power_event`` power of the reference event on revision 2's layout
==================== ==========================================================================

The six-lane derivative's targets, in ``six_lanes/six_lanes.mk``, are given
below.

================== ============================================================================
Target             Result
================== ============================================================================
``six_synth``      the derivative's synthesized netlist
``six_counts``     cells by unit from the derivative's synthesis
``six_layout``     the derivative's routed ECO and GDS
``six_checks``     route, floorplan and own checks on the derivative's layout
``six_function``   the derivative's model self-test, proofs and testbench bad cases
``six_signoff``    the sign-off command whole and the own and function checks
``six_release``    the sign-off command's release run
``six_handoff``    the derivative's hand-off views in ``build/six_lanes/handoff/`` with their
                   read-backs
``six_full_drc``   the kit's extra DRC rules on a copy of the routed layout
``six_ci``         the derivative's part of the landing test (section 7.1)
================== ============================================================================

The reference model is ``python3 model/trs_model.py`` (``generate``,
``bounds``, ``selftest``). Revision 2's is the patched copy in
``build/rev2/src/model``.

7.4 Tools
---------

The project needs the ``signoff`` command (the project's sign-off), the four
flow tools given in Woodbridge-TRS flow tools, section 1, OpenROAD with
OpenSTA, Verilator, KLayout and Python 3, with the IHP SG13G2 kit in
``$PDK_ROOT``. ``build/`` holds every result and is not committed.

8 Hand-off views
================

``make rev2_handoff`` fills ``build/rev2/view/handoff/`` with the views of
revision 2, and ``make handoff`` fills ``build/handoff/`` with those of
release 1.2. Each view is read back in a session that did not write it. The
views are listed below.

- a Liberty timing model for each mode (``func``, ``off``, ``shift``) at
  each corner, compared with the block at every corner where its tables
  begin and at the constraints' drive and load
- standalone constraints for each mode, read with the netlist and slow
  parasitics
- the LEF abstract with VDD_AON, VDD_SEED, VSS and the 16 TopMetal1 taps,
  compared with the routed DEF
- the UPF, read by OpenROAD and by a recorder of its commands
- the GDS, DEF, netlist and SPEF of each corner
- the spare table (cluster, domain, rail, place, cell and instance of each
  spare) with the reach of its clusters, after the edit for revision 2

The Woodbridge-TRS integration notes give the results (section 9) and the
mask layers in which revision 2 differs (section 11).

9 Open items
============

The items below stand at release 1.3. Each is a known limitation of the
block, or a check that was not run, with its reason.

9.1 Density and the kit's extra DRC rules
-----------------------------------------

Density is not checked on the block. It is left to the chip, which adds the
fill. The kit's extra DRC rules ran on revision 2's layout, the one that the
chip tapes out, with no marker (run R30, 2 h 24 min). The run on release
1.2's own layout had been stopped without a verdict after 2 h 34 min.

9.2 Mutants in revision 2's logic
---------------------------------

No mutant was drawn in revision 2's new logic. The truncated bit is checked
by the testbench's cases and by their bad cases (release 1.2's RTL, and
revision 2's RTL with the bit never set or never cleared), and by the
trailer proof and its bad cases.

9.3 Trailer proof
-----------------

The trailer proof of revision 2 assumes that the lanes' seeds have bit 63
low, which an assertion of the RTL checks in simulation. Its run from any
count reaches a full count at once. The proof from reset alone cannot reach
65,535 seeds, and only ends without a verdict on a bad case.

9.4 Output setup in shift mode
------------------------------

The tap on data_read's buffer net (net6516) for read data bit 1 adds a load
and about 180 um of wire, which slows the other read data bits. The shift
mode's worst output setup, from data_read to ahb_hrdata[21] against the
50 ns period of hclk, fell from +22.71 ns (run R27) to +22.49 ns (run R30).

9.5 Clock tree power
--------------------

The clock tree draws 2.84 uW for each clocked pin (runs R27 and R30) against
release 1.1's target of 2.0 uW. Release 1.1 reached 2.77 uW after five
trials of buffer sizes, slew aim, cluster size and skew bound in run R22,
and trees of smaller buffers came out deeper and drew more. This is the one
row of ``signoff/pending``, a row of the project's own that the sign-off
command does not read.

9.6 Antenna properties of the abstract
--------------------------------------

The abstract of release 1.2 differs from release 1.1's in the antenna
properties of 237 of its 306 pins, which follow the wiring inside the block
(runs R26 and R27). The chip must run its antenna check again with release
1.2's abstract, which revision 2's equals byte for byte (run R30).

9.7 Fault grading
-----------------

The spares' stuck-at faults are untestable by construction, and no fault
grading was run. Revision 2's used flop is on chain 4 and its gates are
functional, but no fault grading of them was run either.

9.8 Macro clock arrival
-----------------------

One macro clock, of layer-2 bank 3, arrives 0.394 ns ahead of its read
registers against the plan's 0.3 ns (run R26), because every clock net up to
the planned arrival already drove eight pins. Timing is met at every corner.

9.9 Surviving mutants
---------------------

Five mutants survive the mutation check (run R30, as at release 1.2). They
are listed below, and section 14.3 of the Woodbridge-TRS implementation plan
gives the reason for each.

- the ``bist_start`` arm of ``u_mbist.bist_hold``
- the lanes' ``~p1_keep`` in ``p1_done``
- the merger's ``~trailer_due`` in ``window_end``
- lane 0's ``current_present``
- ``push`` stuck at 1 in one layer-3 write entry's gate enable

Four of them rest on proofs (``make formal``). The BIST proof assumes
scan_mode low and, without a proof, that the two input ports never stand
exactly 32,768 events apart. The empty-bin mutant changes only output
timing, which the specification leaves free. At a release the command counts
the design's own testbench alone, and a sixth survives there (run R25). It
holds lane 3's clock gate closed during the seed reset (``~rst_n`` stuck at
0 in its enable), which the lane clock-gate top fails and the testbench does
not see at the ports.

9.10 Lane clock-gate rule
-------------------------

The lane clock-gate rule is checked by a second testbench top, which the
sign-off command counts for coverage and mutants but not at a release. On
the RTL it judges each lane from its own pins as the plan states the rule.
The mutation check simulates a flattened netlist in which the lane pins have
no names, so there the top falls back to the looser rule of 48 empty cycles
of the block. The 80 entry gates inside the lanes are judged by that rule
and during the seed reset, and never while their lane is idle, because their
clock stops with the lane gate.

9.11 Ready-until-reload check
-----------------------------

The ready-until-reload check resolves two hclk cycles (40 ns), the lag that
the specification allows an APPLY read, so a port opening less early than
that passes.

9.12 Timing model comparison
----------------------------

The timing models' comparison at the constraints' drive and load rests on a
limit derived by reasoning, which is wide for clock to output
(Woodbridge-TRS integration notes, section 9.3).

9.13 Power intent read-back
---------------------------

No tool on this machine reads the whole UPF. OpenROAD reads its domains and
clamp strategies, and the rest is read by the project's own recorder of its
commands.

9.14 Reset ports
----------------

hresetn and rst_core_n have no port budget. Each is bounded inside the block
by a maximum delay of one clk_core period.

9.15 Clock insertion
--------------------

Clock insertion is 3.07 ns at slow (runs R27 and R30) against the plan's
2 ns. Skew and slew pass, and no limit applies to it.

10 Documents
============

The documents of the block are listed below.

======================================== ================================================================
Document                                 Contents
======================================== ================================================================
Woodbridge-TRS interface specification   ports, formats, registers, power control, resets and concurrent
                                         requests, and what reads differently in revision 1
Woodbridge-TRS implementation plan       units, memories, throughput, clocks, power domains, floorplan
                                         and budgets, the spare cells (section 16) and revision 2's edit
                                         (section 17)
Woodbridge-TRS integration notes         pins, supply taps and their currents, clock arrivals, port
                                         budgets by mode, power sequence, resets, test, the hand-off
                                         views and their read-backs
Woodbridge-TRS design review             faults found in the plan, their fixes and the tests or runs for
                                         each
Woodbridge-TRS runs                      the table of flow runs and their records
Woodbridge-TRS flow tools                the synthesis, layout, simulation and equivalence tools and the
                                         step that each runs
Woodbridge-TRS release notes             releases, rebuilds and open items
======================================== ================================================================
