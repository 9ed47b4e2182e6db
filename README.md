# Woodbridge-TRS

Woodbridge-TRS is the triplet seeder of a Level-2 tracking-trigger ASIC. It
bins the inner-barrel pixel hits of an event into SRAM, takes calorimeter
regions of interest one at a time, pairs layer-1 and layer-2 hits inside
each, extrapolates every pair that passes the doublet cuts to the beamline and
to layer 3, and sends one seed for every layer-3 hit in the predicted window.
It is one flat block, `woodbridge_trs`, in IHP SG13G2 at 125 MHz, with about
84,000 cells, five doublet lanes and 16 SRAM macros. The seeding core is on a
switched rail (VDD_SEED); ports, registers and clamps sit in an always-on
strip along the south edge.

![Routed layout](doc/images/woodbridge_trs_eco.png)

The picture is the routed design of revision 2 (`make readme_picture
PICTURE_DEF=build/rev2/eco/woodbridge_trs.def` on the DEF that runs R29, R30
and CI built, SHA-256 737590434aa9...), with cells coloured by placement
density: the layer-1 and layer-2 bank columns at the west and east edges,
the two layer-3 rows, the lane band between them and the always-on strip at
the bottom. The small bars spread over the die are the spare clusters.
Revision 2 moves no cell, so release 1.2's picture is the same.

**Release 1.3, commit 63e21d1: revision 2.** Release 1.3 is the first
change of function on release 1.2's base layers, made in the metal and via
layers alone. Trailer bit [61] now tells that an event sent more seeds
than the seed count holds (in revision 1 a receiver cannot tell 65,535
seeds from more), and the ID register reads 0x5452_5302. The RTL, bench,
model and proof changes are patches in `eco/rev2`, applied by make to a
copy; `eco/rev2/edit.tsv` wires eight spare cells of release 1.2 (six in
seeder cluster s16, two in strip cluster a03) on release 1.2's routed
database, and only the 28 changed nets are routed again (implementation
plan, section 17). `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a
clean checkout of that commit (run R30) rebuilds release 1.2, checks that
its routed DEF is release 1.2's byte for byte, builds revision 2 on it and
ends in SIGNOFF PASS with `signoff/woodbridge_trs_rev2.toml`: the same
limits and goals, revision 2's RTL and synthesis, and a frozen base (base
layers, pins, pin order, outline, and every shape of the layers above the
signal layers, against release 1.2's routed DEF). Every own check passes on
the same build, and the `--release` run passes on it. runs/signoff.csv
holds R30's figures. Commit c8751c3 makes `make rev2_eco` write the edit's
record, which R30 wrote on the same build afterwards, and tidies a summary
line. Later commits add the reference event's power run of revision 2
(`make rev2_power_event`, not part of CI or `make signoff`), documents and
records, and commit bf77e98 clears the equivalence job's old logs by
pattern. CI (`.ci/run` on a clean clone with an empty HOME) passed on
commits c8751c3, b1dbd89 and bf77e98, in 24 minutes each, and built the
same routed DEFs of release 1.2 and revision 2 each time; the commits after
bf77e98 change the README, the run records and the layout picture only.

**Release 1.2, commit 503fae0** (run R27), is the base that the chip holds:
92 clusters of spare cells and the hold margin on the routed design. Its
RTL, bench, cases, constraints and flow scripts stay as they are, so that
`make` rebuilds its routed database (`make base_check` compares the DEF's
SHA-256 with `eco/base_def.sha256`, from the clean build of run R28). In
this checkout `make signoff_1_2` runs release 1.2's own sign-off on that
base (not run since R27, whose layout it rebuilds), and a clean clone of
503fae0 with `make signoff THREADS=8` rebuilds it as released.
**Release 1.1, commit c31f690** (run R23), and **release 1.0, commit
384e203** (run R18), stay as they were signed off; to rebuild either, check
out its commit in a clean clone and run `make signoff THREADS=8`.

## Targets and results

Each column names its run and commit. runs/index.rst has every run,
runs/r27_release_1_2.rst compares release 1.2 with 1.1, and
runs/r30_release_1_3.rst compares release 1.3 with 1.2. Rows not marked met
are open, and the list under "Closed and open" gives each open item.

| Target | Requirement | Release 1.2 (R27, 503fae0) | Release 1.3, revision 2 (R30, 63e21d1) |
|---|---|---|---|
| Function of revision 2 | trailer bit 61 truncated, ID 0x5452_5302, both revisions specified | revision 1 | bench with the 65,535 and 65,536-seed cases and the ID read, model self-test and trailer proof pass; each fails on release 1.2's RTL or on a broken bit; met |
| Metal-only change | base layers, pins, pin order and outline of 1.2; no cell added, moved or resized | not applicable | frozen check: base layers, pins, pin order, outline and TopVia1 to TopMetal2 unchanged; 8 spares renamed (8 added, 8 removed by name), 0 resized, 0 moved, 28 nets rerouted; GDS layer comparison: only Metal1 to Metal5 and Via1 to Via4 differ; met |
| Equivalence | routed netlist equals the RTL | proved by sign-off and by the own equivalence run; met | revision 2's routed netlist: sign-off proves it equal to revision 2's synthesized netlist and compares it with its RTL (220 of 58,941 points by random runs); the own equivalence run proves it equal to its RTL; met |
| Clock, setup | 125 MHz at slow, 5% OCV, 3% uncertainty | func +0.418, off +0.409, shift +22.71 ns; met | func +0.418, off +0.409, shift +22.49 ns; met |
| Clock, hold | every mode at every corner; goal at least 0.05 ns with the 50 ps uncertainty | func +0.111, off +0.129, shift +0.111 ns at fast; met | func +0.111, off +0.130, shift +0.111 ns at fast; met |
| Full-occupancy power | at most 100 mW (power run, typical) | 90.4 mW; met | 90.5 mW; met |
| Clock tree per clocked pin | 1.1 target: at most 2.0 uW | 2.84 uW; open, in `signoff/pending` | 2.84 uW; open, in `signoff/pending` |
| Reference event | 31,200 / LANES cycles (6,240 at 5 lanes) | 6,205 cycles; met (power not measured) | 6,205 cycles; power 74.15 mW (R31, a6712ab, working checkout on R30's layout); met |
| Cells | about 100,000 | 84,409 synthesized; met | 84,768 synthesized from revision 2's RTL; the layout is release 1.2's cells; met |
| Outline and utilization | die at most 5,650,000 um2; outline, pins and taps of 1.1, within one point of 62.5% | 2939.52 x 1840.86 um, 63.1%; met | the same die, pins and taps, 63.1%; met |
| Spare cells | both domains, inputs tied, within reach of every cell | 2,056 in 92 clusters; reach 249.2 um (seeder), 170.5 um (strip); met | 2,048 left in the same 92 clusters; reach unchanged; met |
| Static IR drop | under 2% at 1.25 x full-occupancy power | 0.35% at 90.4 mW, 0.43% at 1.25 x; met | 0.35% at 90.5 mW, 0.43% at 1.25 x; met |
| Clock tree, sign-off | port skew within the bar | latency 3.07 ns, clock skew 0.329 ns, port-register skew 0.111 ns; met | latency 3.07 ns, clock skew 0.329 ns, port-register skew 0.111 ns; met |
| Clock tree, own check | all clk_core sinks, slow | 2.744 to 3.369 ns, 0.626 ns apart; own check passes | 2.744 to 3.369 ns, 0.626 ns apart, 18,498 sinks with the new leaf; own check passes |
| Seeder-off four-state simulation | no unknown at always-on flops or ports | 106 outputs unknown, clean; met | 106 outputs unknown, clean; met |
| Clamps | every crossing passes a clamp | 106 clamps and 24 idle spare clamps; met | 106 clamps and 23 idle spare clamps; met |
| BIST on the final netlist | all 16 macros pass | pass; met | pass; met |
| Scan | every chain shifts, one clock and one domain each | 18 chains of up to 1,125 flops, 192 spare flops off them; met | 18 chains, chain 4 of 1,126 flops with the truncated register, 191 spare flops off them; met |
| DRC, LVS, routing, antennas | clean | clean; met (extra rules: stopped after 2 h 34 min without a verdict, open) | clean; extra rules on revision 2's layout: 862 rules, 0 markers (recorded with R30, run in the working checkout on R30's DEF); met |
| Bench, coverage, mutants | every run; 90%; 85% and 70% | 99.1% / 98.6%; 28 of 30 and 17 of 20; met | revision 2's bench, 12 runs: 99.1% / 98.6%; 28 of 30 and 17 of 20 (16 of 20 at the release); met |
| Hand-off views | readable alone, true of the layout | all read-backs pass, 456 of 456 model comparisons; spare table in the hand-off | all read-backs pass, 456 of 456 model comparisons; abstract and pin table equal release 1.2's; spare table after the edit; met |

## Documents

- [Interface specification](doc/interface.rst): ports, formats, registers,
  power control, resets and concurrent requests, and what reads differently
  in revision 1.
- [Implementation plan](doc/plan.rst): units, memories, throughput, clocks,
  power domains, floorplan and budgets, the spare cells (section 16) and
  revision 2's edit (section 17).
- [Integration notes](doc/integration.rst): pins, supply taps and their
  currents, clock arrivals, port budgets by mode, power sequence, resets,
  test, the hand-off views and their read-backs.
- [Design review](doc/design_review.rst): faults found in the plan, their
  fixes and the tests that cover them.
- [Runs](runs/index.rst): the table of flow runs and their records.
- [Tools](tools/README.rst): the synthesis, layout, simulation and
  equivalence tools and which step each runs.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the bench, coverage and mutants (`signoff
run signoff/woodbridge_trs.toml --only lock,design,bench,coverage,mutants`),
the proofs of `formal/`, the flow at full size through the ECO and GDS with
the ECO record and the spare table check, the check that the routed DEF is
release 1.2's (`make base_check`), the route check (slack, router
violations and wiring faults against `signoff/pending`) with its bad case,
early sign-off on the placed DEF, the floorplan and scan target check with
the spare cases, the equivalence of the routed netlist with the RTL, and
the hand-off views with their read-back checks. It then runs revision 2
(`make rev2_ci`): its bench, its proof, model self-test and their bad
cases, the edit on the routed design, the sign-off's frozen check, the
comparison of the mask layers, the equivalence of the changed netlist with
the changed RTL, and the bad cases of the edit's own checks.

`make signoff` rebuilds release 1.2 to GDS, checks its routed DEF, builds
revision 2 on it, runs the sign-off command whole with
`signoff/woodbridge_trs_rev2.toml` and then the own checks on revision 2's
layout: scan shift through all 18 chains, four-state reset, seeder-off
simulation with every VDD_SEED output unknown, the clamp trace, BIST of all
16 macros, clock and utilization figures, and revision 2's proof, model and
bench cases (`make rev2_checks rev2_function`). `make signoff_1_2` does the
same for release 1.2 alone with `signoff/woodbridge_trs.toml`. `make
formal` runs the proofs of `formal/` on the RTL. `make bad_cases` shows
each own check, each view check, each proof, the bench's reload and lane
clock-gate checks and revision 2's checks failing on their own bad inputs,
and `make check_bench_bad` runs the bench's cases alone, from the sources.

Revision 2's targets are in `eco/eco.mk`: `rev2_src` (the patched copy of
the sources in `build/rev2/src`), `rev2_synth`, `rev2_cones` (the
derivation report `eco/rev2/cones.txt`), `rev2_eco` (the edit, its record
and spare table), `rev2_layers`, `rev2_equivalence`, `rev2_checks`,
`rev2_handoff` and `rev2_function`. Release 1.2's targets: `make synth`,
`floorplan`, `pdn`, `place`, `cts`, `grt`, `drt`, `eco` (with the GDS),
`handoff`, `check_route`, `check_floorplan`, `check_domains`,
`equivalence`, `early`, `bench`, `pictures`, `pin_table`, `tap_currents`,
`power_event` (power of the reference event,
`signoff/woodbridge_trs_event.toml`) and `power_table` (power by cell
group, unit and rail, and register loads, for both power runs). The
reference model is `python3 model/trs_model.py` (`generate`, `bounds`,
`selftest`); revision 2's is the patched copy in `build/rev2/src/model`.

Required tools: the `signoff` command (the project's sign-off), the four flow
tools listed in tools/README.rst, OpenROAD with OpenSTA, Verilator, KLayout
and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every
result and is not committed.

## Hand-off

`make rev2_handoff` fills `build/rev2/view/handoff/` with the views of
revision 2, and `make handoff` fills `build/handoff/` with those of release
1.2. Each view is read back in a session that did not write it: a Liberty
timing model for each mode (`func`, `off`, `shift`) at each corner,
compared with the block at every corner where its tables begin and at the
constraints' drive and load; standalone constraints for each mode, read
with the netlist and slow parasitics; the LEF abstract with VDD_AON,
VDD_SEED, VSS and the 16 TopMetal1 taps, compared with the routed DEF; the
UPF, read by OpenROAD and by a recorder of its commands; and the GDS, DEF,
netlist and SPEF of each corner; and the spare table (cluster, domain,
rail, place, cell and instance of each spare) with the reach of its
clusters, after the edit for revision 2. The integration notes give the
results and the mask layers in which revision 2 differs.

## Closed and open

Closed at release 1.3: the kit's extra DRC rules on the layout that the
chip tapes out, revision 2's function (trailer bit 61 and the ID)
in the interface specification with what reads differently in revision 1,
its RTL, bench, model and proof as patches applied to a copy, the edit
derived from the cones of the changed points and made from eight spares on
release 1.2's routed database, its findings MC-1 to MC-11 in the design
review, each with its run, the frozen check against release 1.2's routed
DEF, the layer-by-layer comparison of the GDS, the own checks and the
hand-off on the changed layout, and the check that make rebuilds release
1.2's routed DEF byte for byte. Closed at release 1.2 and unchanged since:
the spare clusters and their review (EB-1 to EB-5, SP-1 to SP-15), the
hold margin on the routed design, the ECO record of each round. Closed at
release 1.1 and unchanged since: the power goal, the power table, the
register clock gates and their review (PR-1 to PR-9), the timing models as
the sign-off times the block (R24). Closed at release 1.0 and unchanged
since: the second review's cases SR-4 to SR-6 and the lane clock gate's
rule.

Open:

- Density is not checked on the block; it is left to the chip, which adds
  the fill. The kit's extra DRC rules ran on revision 2's layout, the one
  that the chip tapes out, with no marker (run R30, 2 h 24 min); the run on
  release 1.2's own layout had been stopped without a verdict.
- No mutant was drawn in revision 2's new logic. The truncated bit is
  covered by the bench's cases and by its bad cases (release 1.2's RTL,
  and revision 2's RTL with the bit never set or never cleared), and by the
  trailer proof and its bad cases.
- The trailer proof of revision 2 assumes that the lanes' seeds have bit 63
  low, which an assertion of the RTL checks in simulation. Its run from any
  count reaches a full count at once; the proof from reset alone cannot
  reach 65,535 seeds, and only ends without a verdict on a bad case.
- The tap on data_read's buffer net for read data bit 1 adds a load and
  about 180 um of wire, which slows the other read data bits: the shift
  mode's worst output setup fell from +22.71 to +22.49 ns (hclk, 50 ns).
- The clock tree draws 2.84 uW for each clocked pin against release 1.1's
  target of 2.0 uW (1.1: 2.77 uW after five trials of buffer sizes, slew
  aim, cluster size and skew bound in run R22; trees of smaller buffers
  came out deeper and drew more). This is the one row of
  `signoff/pending`, a row of the project's own that the sign-off command
  does not read.
- The abstract of release 1.2 differs from release 1.1's in the antenna
  properties of 237 of its 306 pins, which follow the wiring inside the
  block. The chip must run its antenna check again with release 1.2's
  abstract, which revision 2's equals byte for byte.
- The spares' stuck-at faults are untestable by construction and no fault
  grading was run. Revision 2's used flop is on chain 4 and its gates are
  functional, but no fault grading of them was run either.
- One macro clock, of layer-2 bank 3, arrives 0.394 ns ahead of its read
  registers against the plan's 0.3 ns, because every clock net up to the
  planned arrival already drove eight pins. Timing is met at every corner.
- Five mutants survive the mutation check: the `bist_start` arm of
  `u_mbist.bist_hold`, the lanes' `~p1_keep` in `p1_done`, the merger's
  `~trailer_due` in `window_end`, lane 0's `current_present`, and `push`
  stuck at 1 in one layer-3 write entry's gate enable. Section 14.3 of the
  implementation plan gives the reason for each. Four of them rest on
  proofs (`make formal`). The BIST proof assumes scan_mode low and, without
  a proof, that the two input ports never stand exactly 32,768 events apart.
  The empty-bin mutant changes only output timing, which the specification
  leaves free. At a release the command counts the design's own bench
  alone, and a sixth survives there (run R25): lane 3's clock gate closed
  during the seed reset (`~rst_n` stuck at 0 in its enable), which the lane
  clock-gate top fails and the bench does not see at the ports.
- The lane clock-gate rule is checked by a second testbench top, which the
  sign-off command counts for coverage and mutants but not at a release.
  On the RTL it judges each lane from its own pins as the plan states the
  rule. The mutation check simulates a flattened netlist in which the lane
  pins have no names, so there the top falls back to the looser rule of 48
  empty cycles of the block. The 80 entry gates inside the lanes are judged
  by that rule and during the seed reset, and never while their lane is
  idle, because their clock stops with the lane gate.
- The ready-until-reload check resolves two hclk cycles (40 ns), the lag
  that the specification allows an APPLY read, so a port opening less early
  than that passes.
- The timing models' comparison at the constraints' drive and load rests on
  a limit derived by reasoning, which is wide for clock to output
  (integration notes, section 9.3).
- No tool on this machine reads the whole UPF. OpenROAD reads its domains
  and clamp strategies; the rest is read by the project's own recorder of
  its commands.
- hresetn and rst_core_n have no port budget; each is bounded inside the
  block by a maximum delay of one clk_core period.
- Clock insertion is 3.07 ns at slow against the plan's 2 ns; skew and slew
  pass, and no limit applies to it.
