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

The picture is the routed design of release 1.1 (`make readme_picture` on
the ECO's DEF of run R23), with cells coloured by placement density: the
layer-1 and layer-2 bank columns at the west and east edges, the two
layer-3 rows, the lane band between them and the always-on strip at the
bottom.

**Release 1.1, commit c31f690.** Release 1.1 recovers power by register
clock gating and a lighter clock tree. 176 clock gates behind
`trs_clock_gate` now clock the lanes' doublet and seed entries, the layer-3
bin counts and both write buffers, which load in under 2.5% of cycles, and
the tree builder takes both clocks from their ports with a tree below every
gate. `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout
of that commit (run R23) ends in SIGNOFF PASS in `func`, `off` and `shift` at
the slow, typical and fast corners, with the new goal of at most 100 mW at
full occupancy, and every own check passes on the same build. `signoff run
signoff/woodbridge_trs.toml --release --out build/signoff/release` passes on
it. runs/signoff.csv holds R23's figures. The commits after c31f690 change
no input of the layout or of its sign-off: they change documents, records,
`signoff/pending`, the model comparison, and the hand-off step, which since
commit 0bb698e writes the timing models with each gate input timed alone,
as the sign-off times the block (run R24). CI of commit cf06446 (clean
clone, empty HOME) passed in 18 minutes (run R24). On a clean clone of
commit b80a7b6, `make signoff THREADS=8` and the `--release` run both
ended in SIGNOFF PASS again with sign-off command 1.6d, the record compared
and every own check passing, on the same routed DEF (run R25).

**Release 1.0, commit 384e203** (run R18), stays as it was signed off. To
rebuild it, check out that commit in a clean clone and run `make signoff
THREADS=8`; its layout is rebuilt byte for byte (runs R17, R18 and R20 gave
the same routed DEF).

## Targets and results

Each column names its run and commit; a cell that comes from a later run
names it (R24 on commit 0bb698e, R25 on commit b80a7b6, both on release
1.1's routed DEF). runs/index.rst has every run, and
runs/r23_release_1_1.rst compares the two releases. Rows not marked met are
open, and the list under "Closed and open" gives each open item.

| Target | Requirement | Release 1.0 (R18, 384e203) | Release 1.1 (R23, c31f690) |
|---|---|---|---|
| Clock, setup | 125 MHz at slow, 5% OCV, 3% uncertainty | func +0.473, off +0.324, shift +22.02 ns; met | func +0.396, off +0.401, shift +22.85 ns; met |
| Clock, hold | every mode at every corner | +0.121 ns (func, off and shift at fast); met | func +0.036, off +0.133, shift +0.036 ns at fast; met |
| Full-occupancy power | 1.1 goal: at most 100 mW (power run, typical) | 157.4 mW | 90.0 mW; met |
| Reference event power | reported beside 1.0's | 140.0 mW (R21) | 73.6 mW (R23) |
| Clock tree per clocked pin | 1.1 target: at most 2.0 uW | 2.85 uW (R21) | 2.77 uW; open after five trials (R22), in `signoff/pending` |
| Reference event | 31,200 / LANES cycles (6,240 at 5 lanes) | 6,205 cycles; met | 6,205 cycles; met |
| Cells | about 100,000 | 103,948 synthesized; met | 84,409 synthesized; met |
| Outline and utilization | 1.6 to 1, long edge south, 62%; die at most 5,650,000 um2 | 3001.44 x 1878.66 um (5,638,685 um2), 62.6%; met | 2939.52 x 1840.86 um (5,411,245 um2), 62.5%; met |
| Static IR drop | under 2% at 1.25 x full-occupancy power | 0.55% at 157.4 mW, 0.69% at 1.25 x; met | 0.34% at 90.0 mW, 0.42% at 1.25 x; met |
| Clock tree, sign-off | port skew within the bar | latency 3.12 ns, clock skew 0.321 ns, port-register skew 0.155 ns | latency 2.93 ns, clock skew 0.377 ns, port-register skew 0.134 ns; met (clocks check passes, R23 and R25) |
| Clock tree, own check | all clk_core sinks, slow | 2.727 to 3.365 ns, 0.639 ns apart | 2.576 to 3.250 ns, 0.674 ns apart (R23, R25); no limit applies, own check passes |
| Seeder-off four-state simulation | no unknown at always-on flops or ports | 106 outputs unknown, clean; met | 106 outputs unknown, 2,180 always-on inputs clean; met |
| Clamps | every crossing passes a clamp | 106 clamps; met | 106 clamps; met |
| BIST on the final netlist | all 16 macros pass | pass; met | pass; met |
| Scan | every chain shifts, one clock and one domain each | 18 chains of up to 1,125 flops; met | 18 chains of up to 1,125 flops; met |
| DRC, LVS, routing, antennas | clean | clean; extra rules run once (R19), 0 markers; met | clean; extra rules run once (R25), 0 markers; met |
| Equivalence | routed netlist equals the RTL | proved; met | proved by sign-off; met |
| Bench, coverage, mutants | every run; 90%; 85% and 70% | 99.1% / 98.6%; 28 of 30 and 18 of 20; met | 99.1% / 98.6%; 28 of 30 and 17 of 20 (16 by the main bench); met, five survivors and a sixth by the main bench alone (below) |
| Hand-off views | readable alone, true of the layout | all read-backs pass (CI of 8f93db8) | all read-backs pass, 456 of 456 model comparisons within their limits (R24, views of 0bb698e on this layout) |

## Documents

- [Interface specification](doc/interface.rst): ports, formats, registers,
  power control, resets and concurrent requests.
- [Implementation plan](doc/plan.rst): units, memories, throughput, clocks,
  power domains, floorplan and budgets.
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
the proofs of `formal/`, the flow at full size through the ECO and GDS, the route check (slack, router
violations and wiring faults against `signoff/pending`) with its bad case,
early sign-off on the placed DEF, the floorplan and scan target check, the
equivalence of the routed netlist with the RTL, and the hand-off views with
their read-back checks.

`make signoff` rebuilds the design to GDS, runs the sign-off command whole
and then the own checks: scan shift through all 18 chains, four-state reset,
seeder-off simulation with every VDD_SEED output unknown, the clamp trace,
BIST of all 16 macros, clock and utilization figures (`make own_checks`).
`make formal` runs the proofs of `formal/` on the RTL. `make bad_cases`
shows each own check, each view check, each proof and the bench's reload and
lane clock-gate checks failing on their own bad inputs, and `make
check_bench_bad` runs the bench's cases alone, from the sources.
Other targets: `make synth`, `floorplan`, `pdn`, `place`,
`cts`, `grt`, `drt`, `eco` (with the GDS), `handoff`, `check_route`,
`check_floorplan`, `check_domains`, `equivalence`, `early`, `bench`,
`pictures`, `pin_table`, `tap_currents`, `power_event` (power of the
reference event, `signoff/woodbridge_trs_event.toml`) and `power_table`
(power by cell group, unit and rail, and register loads, for both power
runs). The reference model is
`python3 model/trs_model.py` (`generate`, `bounds`, `selftest`).

Required tools: the `signoff` command (the project's sign-off), the four flow
tools listed in tools/README.rst, OpenROAD with OpenSTA, Verilator, KLayout
and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every
result and is not committed.

## Hand-off

`make handoff` fills `build/handoff/` with the views of the routed block and
reads each back in a session that did not write it: a Liberty timing model
for each mode (`func`, `off`, `shift`) at each corner, compared with the block
at every corner where its tables begin and at the constraints' drive and
load; standalone constraints for each mode, read with the
netlist and slow parasitics; the LEF abstract with VDD_AON, VDD_SEED, VSS and
the 16 TopMetal1 taps, compared with the routed DEF; the UPF, read by
OpenROAD and by a recorder of its commands; and the GDS, DEF, netlist and
SPEF of each corner. The integration notes give the results.

## Closed and open

Closed at release 1.1: the whole sign-off with the power goal, the own
checks, the power table by group, unit and rail with register loads
(`flow/power_table.py`, runs R21 and R23), the plan's gating and clock-tree
sections and their review (findings PR-1 to PR-9 in the design review, each
with its run), and the proof `l3_write_entry` of the new surviving mutant.
Closed after release 1.1, on its layout (run R24): the timing models' 24
hold rows of seed_ and AHB that R23 listed open. The router's timer had
written them timing two inputs of a gate that carry one signal as switching
together, which the sign-off does not do; written with each input alone,
every model comparison passes.
Also closed on release 1.1's layout: the kit's extra DRC rules, run once
as at release 1.0, with no marker (run R25, 2 h 20 min; run R19 for 1.0,
5 h 35 min).
Closed at release 1.0 and unchanged since: the second review's cases SR-4 to
SR-6; the lane clock gate's rule, specified and checked by the bench, with
every sub-check of the reload watch and of the lane clock-gate top seen to
fail on a bad case of `make check_bench_bad`.

Open:

- The clock tree draws 2.77 uW for each clocked pin against release 1.1's
  target of 2.0 uW (1.0: 2.85 uW). Five trials of buffer sizes, slew aim,
  cluster size and skew bound (run R22) found no setting below 2.77; trees
  of smaller buffers came out deeper and drew more. This is the one row of
  `signoff/pending`, a row of the project's own that the sign-off command
  does not read.
- Hold at the fast corner is +0.036 ns in func and shift, against +0.121 ns
  at release 1.0. It is met, but the worst paths run into the binner's
  gated bin counts (from `head` and the sequencer's queue words), and the
  repair's hold margin of 0.08 ns is not left on them (the flow's own
  timer reads +0.029 ns after the ECO). The repair runs on the global
  routes, where it met its margin; routing then made the paths that are
  worst after it faster, by 90 to 130 ps of hold at the three endpoints
  probed, and the ECO repairs only negative slack (run R24). A repair to a
  margin in the ECO would restore it; it changes the layout and was not
  run.
- The whole sign-off leaves the kit's extra DRC rules and density out at
  this size; the extra rules ran once on each release's layout (above).
  Density is left to the chip, which adds the fill.
- Five mutants survive the mutation check of release 1.1: the `bist_start`
  arm of `u_mbist.bist_hold`, the lanes' `~p1_keep` in `p1_done`, the
  merger's `~trailer_due` in `window_end`, lane 0's `current_present`, and
  `push` stuck at 1 in one layer-3 write entry's gate enable. Section 14.3
  of the implementation plan gives the reason for each. Four of them rest on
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
- Clock insertion is 2.93 ns at slow against the plan's 2 ns; skew and slew
  pass, and no limit applies to it.
