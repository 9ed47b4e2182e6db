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

The picture is the routed design of release 1.2 (`make readme_picture` on
the ECO's DEF of run R26, which the release run R27 rebuilt), with cells
coloured by placement density: the layer-1 and layer-2 bank columns at the
west and east edges, the two layer-3 rows, the lane band between them and
the always-on strip at the bottom. The small bars spread over the die are
the spare clusters.

**Release 1.2, commit 503fae0.** Release 1.2 is the base of later changes
of function that alter only the metal layers. It keeps the outline, pin
placement and supply taps of release 1.1, adds 92 clusters of spare cells
(84 in the seeder on VDD_SEED, 8 in the strip on VDD_AON, 2,056 cells with
every input tied low), and restores the hold margin on the routed design:
the ECO stage repairs fast-corner hold to the flow's 0.08 ns margin on the
extracted design and times again after each route. `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a clean checkout of that commit (run R27) ends
in SIGNOFF PASS in `func`, `off` and `shift` at the slow, typical and fast
corners, with the goals of at most 100 mW at full occupancy and a worst
hold slack of at least 0.05 ns, and every own check passes on the same
build. `signoff run signoff/woodbridge_trs.toml --release --out
build/signoff/release` passes on it. runs/signoff.csv holds R27's figures.
Two builds of that commit gave the same routed DEF (runs R27 and R28), and
so did CI of commit e54a0fc (`.ci/run` on a clean clone with an empty
HOME, passed in 26 minutes). From
release 1.2 on, its RTL, constraints and flow scripts stay as they are, so
that `make` rebuilds the database on which a metal-only change starts. The
commits after 503fae0 change documents, records and `signoff/pending` only.

**Release 1.1, commit c31f690** (run R23), and **release 1.0, commit
384e203** (run R18), stay as they were signed off. To rebuild either, check
out its commit in a clean clone and run `make signoff THREADS=8`. Its
layout is rebuilt byte for byte (1.0: runs R17, R18 and R20; 1.1: runs R23
and R25 and the clones of commits cf06446, b80a7b6 and 1fe3a07 gave the
same routed DEF).

## Targets and results

Each column names its run and commit. runs/index.rst has every run,
runs/r23_release_1_1.rst compares release 1.1 with 1.0, and
runs/r27_release_1_2.rst compares release 1.2 with 1.1. Rows not marked met
are open, and the list under "Closed and open" gives each open item.

| Target | Requirement | Release 1.1 (R23, c31f690) | Release 1.2 (R27, 503fae0) |
|---|---|---|---|
| Clock, setup | 125 MHz at slow, 5% OCV, 3% uncertainty | func +0.396, off +0.401, shift +22.85 ns; met | func +0.418, off +0.409, shift +22.71 ns; met |
| Clock, hold | every mode at every corner; 1.2 goal: at least 0.05 ns with the 50 ps uncertainty | func +0.036, off +0.133, shift +0.036 ns at fast; met | func +0.111, off +0.129, shift +0.111 ns at fast; met |
| Full-occupancy power | at most 100 mW (power run, typical) | 90.0 mW; met | 90.4 mW; met |
| Clock tree per clocked pin | 1.1 target: at most 2.0 uW | 2.77 uW; open after five trials (R22) | 2.84 uW; open, in `signoff/pending` |
| Reference event | 31,200 / LANES cycles (6,240 at 5 lanes) | 6,205 cycles; met | 6,205 cycles; met |
| Cells | about 100,000 | 84,409 synthesized; met | 84,409 synthesized; met |
| Outline and utilization | 1.6 to 1, long edge south, 62%; die at most 5,650,000 um2; 1.2: outline, pins and taps of 1.1, within one point of 62.5% | 2939.52 x 1840.86 um (5,411,245 um2), 62.5%; met | the same die, pins and taps, 63.1%; met |
| Spare cells | 1.2: both domains, inputs tied, within reach of every cell | none | 84 seeder and 8 strip clusters; every seeder cell within 249.2 um of one, strip 170.5 um; met |
| Static IR drop | under 2% at 1.25 x full-occupancy power | 0.34% at 90.0 mW, 0.42% at 1.25 x; met | 0.35% at 90.4 mW, 0.43% at 1.25 x; met |
| Clock tree, sign-off | port skew within the bar | latency 2.93 ns, clock skew 0.377 ns, port-register skew 0.134 ns; met | latency 3.07 ns, clock skew 0.329 ns, port-register skew 0.111 ns; met |
| Clock tree, own check | all clk_core sinks, slow | 2.576 to 3.250 ns, 0.674 ns apart; own check passes | 2.744 to 3.369 ns, 0.626 ns apart; own check passes |
| Seeder-off four-state simulation | no unknown at always-on flops or ports | 106 outputs unknown, clean; met | 106 outputs unknown, clean; met |
| Clamps | every crossing passes a clamp | 106 clamps; met | 106 clamps and 24 idle spare clamps; met |
| BIST on the final netlist | all 16 macros pass | pass; met | pass; met |
| Scan | every chain shifts, one clock and one domain each | 18 chains of up to 1,125 flops; met | 18 chains of up to 1,125 flops, 192 spare flops off them; met |
| DRC, LVS, routing, antennas | clean | clean; extra rules run once (R25), 0 markers; met | clean; met (extra rules: a run on R27's build stopped after 2 h 34 min without a verdict, open) |
| Equivalence | routed netlist equals the RTL | proved by sign-off; met | proved by sign-off and by the own equivalence run; met |
| Bench, coverage, mutants | every run; 90%; 85% and 70% | 99.1% / 98.6%; 28 of 30 and 17 of 20; met | the same RTL and bench: 99.1% / 98.6%; 28 of 30 and 17 of 20; met |
| Hand-off views | readable alone, true of the layout | all read-backs pass, 456 of 456 model comparisons (R24) | all read-backs pass, 456 of 456 model comparisons; spare table in the hand-off |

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
the proofs of `formal/`, the flow at full size through the ECO and GDS with
the ECO record and the spare table check, the route check (slack, router
violations and wiring faults against `signoff/pending`) with its bad case,
early sign-off on the placed DEF, the floorplan and scan target check with
the spare cases (a functional flop off its chain, a functional flop listed
as spare at stitching, the room limit), the equivalence of the routed
netlist with the RTL, and the hand-off views with their read-back checks.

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
SPEF of each corner; and the spare table (cluster, domain, rail, place,
cell and instance of each spare) with the reach of its clusters. The
integration notes give the results.

## Closed and open

Closed at release 1.2: the spare clusters in both domains, planned in
section 16 of the implementation plan and reviewed (findings EB-1 to EB-5
and SP-1 to SP-15 in the design review, each with its run), the hold
margin on the routed design with the goal of at least 0.05 ns, the ECO
record of each round, the own checks and the hand-off read-backs with the
spare table, and the outline, pins and taps of release 1.1 (run R26
compared the abstract and the pin table with those built from commit
c31f690). Closed at release 1.1 and unchanged since: the power goal, the
power table, the register clock gates and their review (PR-1 to PR-9), the
timing models as the sign-off times the block (R24). Closed at release 1.0
and unchanged since: the second review's cases SR-4 to SR-6 and the lane
clock gate's rule.

Open:

- The clock tree draws 2.84 uW for each clocked pin against release 1.1's
  target of 2.0 uW (1.1: 2.77 uW after five trials of buffer sizes, slew
  aim, cluster size and skew bound in run R22; trees of smaller buffers
  came out deeper and drew more). This is the one row of
  `signoff/pending`, a row of the project's own that the sign-off command
  does not read.
- The abstract of release 1.2 differs from release 1.1's in the antenna
  properties of 237 of its 306 pins, which follow the wiring inside the
  block. The chip must run its antenna check again with the new abstract.
- The kit's extra DRC rules and density have no result on release 1.2's
  layout. A run of the extra rules on R27's build was stopped after 2 h 34
  min without a verdict. They ran once on each earlier release's layout
  with no marker (R19, R25). Density is left to the chip, which adds the
  fill.
- The spares' stuck-at faults are untestable by construction and no fault
  grading was run. A later change that uses spares must take them out of
  the spare table and stitch used flops into a chain (section 16.7 of the
  implementation plan).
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
