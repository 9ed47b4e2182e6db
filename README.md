# Woodbridge-TRS

Woodbridge-TRS is the triplet seeder of a Level-2 tracking-trigger ASIC. It
bins the inner-barrel pixel hits of an event into SRAM, takes calorimeter
regions of interest one at a time, pairs layer-1 and layer-2 hits inside
each, extrapolates every pair that passes the doublet cuts to the beamline and
to layer 3, and sends one seed for every layer-3 hit in the predicted window.
It is one flat block, `woodbridge_trs`, in IHP SG13G2 at 125 MHz, with about
104,000 cells, five doublet lanes and 16 SRAM macros. The seeding core is on a
switched rail (VDD_SEED); ports, registers and clamps sit in an always-on
strip along the south edge.

![Routed layout](doc/images/woodbridge_trs_eco.png)

The picture is the routed design (`make readme_picture` on the ECO's DEF,
drawn at run R15; R18's DEF is byte for byte the same),
with cells coloured by placement density: the layer-1 and layer-2 bank
columns at the west and east edges, the two layer-3 rows, the lane band
between them and the always-on strip at the bottom.

**Release 1.0, commit 384e203.** `make signoff` from a clean checkout
of that commit (run R18) ends in SIGNOFF PASS in `func`, `off` and `shift`
at the slow, typical and fast corners, every own check passes on the same
build, and `signoff run signoff/woodbridge_trs.toml --release` passes on it.
The figures below come from that run and are recorded in runs/signoff.csv.
`signoff/pending` has no open row. RTL freeze is at commit 3d5e12e.

Since the release the head has gained proofs of three surviving mutants, a
sharper bench with its bad cases, and a wider comparison of the timing
models. `make signoff` from a clean checkout of commit b531d30 (run R20)
again ends in SIGNOFF PASS with every own check passing, on the same routed
layout and with the same figures, `signoff run signoff/woodbridge_trs.toml
--release` passes on that build, and CI passed on commit 8f93db8.

## Targets and results

Each row names the run and commit of its figures; runs/index.rst has every run.

| Target | Requirement | Result | Run | Commit |
|---|---|---|---|---|
| Clock | 125 MHz at slow, 5% OCV, 3% uncertainty | setup +0.324 ns (off), +0.473 ns (func), +22.02 ns (shift); hold +0.121 ns; met | R18 | 384e203 |
| Reference event | 31,200 / LANES cycles (6,240 at 5 lanes) | 6,205 cycles, lane_cycles 31,025; met | R18 | 384e203 |
| Cells | about 100,000 | 103,948 synthesized at LANES = 5; met | R18 | 384e203 |
| Outline and utilization | 1.6 to 1, long edge south, 62%; die at most 5,650,000 um2 | 3001.44 x 1878.66 um die (5,638,685 um2), 62.6% routed; met | R18 | 384e203 |
| Static IR drop | under 2% at 1.25 x full-occupancy power (1.6% at its power) | 0.55% (6.6 mV) at 157.4 mW, 0.69% at 1.25 x; met (power above the plan's estimate, open, no limit) | R18 | 384e203 |
| Seeder-off four-state simulation | no unknown at always-on flops or ports | 106 outputs forced unknown, 2,073 always-on register inputs clean; met | R18 | 384e203 |
| Clamps | every crossing passes a clamp | 106 clamps, each crossing through one; met | R18 | 384e203 |
| BIST on the final netlist | all 16 macros pass | pass, fail mask 0; met | R18 | 384e203 |
| Scan | every chain shifts, one clock and one domain each | 18 chains of up to 1,125 flops shift; met | R18 | 384e203 |
| DRC, LVS, routing, antennas | clean | clean; the kit's extra rules, run once, 0 markers; met | R18, R19 | 384e203 (R19: same layout, built from 666bcbc) |
| Equivalence | routed netlist equals the RTL | proved by sign-off and by the equivalence checker; met | R18, CI of 384e203 | 384e203 |
| Bench, coverage, mutants | every run; 90%; 85% and 70% | 12 runs pass; 99.1% lines, 98.6% branches; 28 of 30 and 18 of 20 (28 and 16 by the main bench alone); met, four survivors open (below) | R18, R20 | 384e203, b531d30 |
| Clock tree | plan: 2 ns insertion | 3.12 ns latency, 0.321 ns skew, 55 ps slew at typical; plan exceeded (open, no limit) | R18 | 384e203 |
| Hand-off views | readable alone, true of the layout | standalone SDC, LEF, models (456 comparisons at every corner) and UPF read back; all checks pass; met, drive-and-load model limit rests on reasoning and no tool reads the whole UPF (open, below) | CI of 8f93db8 | 8f93db8 |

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

Closed at this release: the whole sign-off, the own checks and the hand-off
read-backs as above; the second review's cases SR-4 to SR-6; the lane clock
gate's rule, specified and checked by the bench; the kit's DRC with its extra
rules, run once on the release layout (run R19,
`signoff/woodbridge_trs_full_drc.toml`, `--only drc`): 0 markers in 5 h 35
min. The whole sign-off leaves those rules out at this size, and density is
left to the chip, which adds the fill. Since the release, every sub-check of
the bench's reload watch and of the lane clock-gate top has been seen to fail
on a bad case of `make check_bench_bad`.

Open, none of them in `signoff/pending`:

- Four mutants survive the mutation check: the `bist_start` arm of
  `u_mbist.bist_hold`, the lanes' `~p1_keep` in `p1_done`, the merger's
  `~trailer_due` in `window_end` and lane 0's `current_present`. Section
  14.3 of the implementation plan gives the reason for each. Three of them
  rest on proofs (`make formal`). The BIST proof assumes scan_mode low and,
  without a proof, that the two input ports never stand exactly 32,768
  events apart. The empty-bin mutant changes only output timing, which the
  specification leaves free.
- The lane clock-gate rule is checked by a second testbench top, which the
  sign-off command counts for coverage and mutants but not at a release.
  On the RTL it judges each lane from its own pins as the plan states the
  rule: open at every deal, broadcast hit and end-of-window mark and while a
  mark is held, closed from the second idle cycle, and open during the seed
  reset. The mutation check simulates a flattened netlist in which the lane
  pins have no names, so there the top falls back to the looser rule of 48
  empty cycles of the block, and a mutant that keeps one gate open a few
  cycles too long would survive it.
- The ready-until-reload check, now also run after each soft reset,
  resolves two hclk cycles (40 ns), the lag that the specification allows
  an APPLY read, so a port opening less early than that passes.
- The timing models are compared with the block at slow, typical and fast,
  where their tables begin and at the constraints' drive and load. In the
  hand-off run of CI on commit 8f93db8 they differ by at most 11.1 ps where
  the tables begin and 20.9 ps at the drive and load, and all 456
  comparisons pass. Of the 29 ps found before at the drive and load,
  8 ps were the driving cells' derate, which the comparison now sets as a
  chip does. The rest comes from the block's input wiring, which a driving cell
  and the ramp that the model assumes cross differently, so the limit there
  adds the change of the model's own table (integration notes, section 9.3).
  That limit rests on reasoning, and for clock to output it is wide, since
  it takes in the whole effect of the 20 fF load. The models hold the
  block's derates.
- No tool on this machine reads the whole UPF. OpenROAD reads its domains
  and clamp strategies; the rest is read by the project's own recorder of
  its commands.
- hresetn and rst_core_n have no port budget; each is bounded inside the
  block by a maximum delay of one clk_core period.
- Power is 157.4 mW at full occupancy, 5% above the plan's estimate of 120 to
  150 mW; no limit applies to it. Clock insertion is 3.12 ns at slow against
  the plan's 2 ns; skew and slew pass.
