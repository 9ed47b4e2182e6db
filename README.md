# Woodbridge-TRS

Woodbridge-TRS is the triplet seeder of a Level-2 tracking-trigger ASIC. It
bins the inner-barrel pixel hits of an event into SRAM, takes calorimeter
regions of interest one at a time, pairs layer-1 and layer-2 hits inside
each, extrapolates every pair that passes the doublet cuts to the beamline and
to layer 3, and sends one seed for every layer-3 hit in the predicted window.
It is one flat block, `woodbridge_trs`, in IHP SG13G2 at 125 MHz with 16 SRAM
macros. The seeding core is on a switched rail (VDD_SEED), and ports,
registers and clamps sit in an always-on strip along the south edge. Release
1.3 has five doublet lanes and about 84,000 cells. Release 1.4 is a six-lane
derivative for a second chip at a higher event rate. It is a full-mask block
in its own outline with revision 2's function, and its sign-off configuration
is `signoff/woodbridge_trs_six_lanes.toml`.

![Routed layout](doc/images/woodbridge_trs_eco.png)

The picture shows the routed layout of release 1.3 (revision 2), with cells
coloured by placement density. The Woodbridge-TRS release notes (section 3)
describe it.

## Targets and results

The figures of release 1.3 are from run R30 and those of release 1.4 from
run R33 unless a cell names another run.
Every run is listed in [Woodbridge-TRS runs](runs/index.rst). Rows not marked
met are open.

| Target | Requirement | Release 1.3, R30 (commit 63e21d1) | Release 1.4, six-lane derivative, R33 (commit 99ce9ae) |
|---|---|---|---|
| Reference event | at most 31,200 / LANES cycles (6,240 at 5 lanes, 5,200 at 6) | 6,205 cycles; power 74.15 mW (R31, a6712ab, working checkout on R30's layout); met | 5,095 cycles (lane_cycles 30,570 of 31,200); power 85.03 mW (recorded in R33: the event configuration of commit 5743405, run before it was committed, in the working checkout on R33's routed DEF); met |
| Setup, each mode | 125 MHz at slow, 5% OCV, 3% uncertainty | func +0.418, off +0.409, shift +22.49 ns; met | func +0.162, off +0.110, shift +23.29 ns; met |
| Hold | every mode at every corner; goal at least 0.05 ns with the 50 ps uncertainty | func +0.111, off +0.130, shift +0.111 ns at fast; met | func +0.100, off +0.112, shift +0.100 ns at fast; met |
| Full-occupancy power | goal at most 100 mW (1.3) and 110 mW (derivative), power run, typical | 90.46 mW; met | 108.93 mW against 110 mW (estimate 102 to 103.5 mW); met |
| Static IR drop | under 2% at 1.25 x full-occupancy power | 0.35% at 90.46 mW, 0.43% at 1.25 x; met | 0.41% at 108.93 mW, 0.51% at 1.25 x; met |
| Clock skew, sign-off | port skew within the bar | clock skew 0.329 ns, port-register skew 0.111 ns; met | clock skew 0.462 ns, port-register skew 0.231 ns; met |
| Clock insertion | the plan's 2 ns at slow; no limit applies | 3.07 ns; skew and slew pass; open | 3.41 ns; skew and slew pass; open |
| Clock tree, own check | all clk_core sinks, slow | 2.744 to 3.369 ns, 0.626 ns apart, 18,498 sinks; passes | 3.169 to 3.683 ns, 0.513 ns apart, 20,677 sinks; passes |
| Clock tree per clocked pin | release 1.1's target, at most 2.0 uW | 2.84 uW; open, in `signoff/pending` | 2.96 uW; open, in `signoff/pending` |
| Utilization and die | die at most 5,650,000 um2, within one point of 62.5%; outline, pins and taps of 1.1 (the derivative has its own outline) | 2939.52 x 1840.86 um, 63.15%; met | 3091.68 x 1939.14 um (goal at most 6,000,000 um2), 61.12% against 62%; met |
| Cells | about 100,000 | 84,768 synthesized from revision 2's RTL (the layout holds release 1.2's cells); met | 92,529 synthesized (about 94,000 planned); met |
| Bench, coverage, mutants | every run passes; coverage 90%; mutants 85% and 70% | 12 runs pass; 99.1% / 98.6% (lines / branches); 28 of 30 and 17 of 20 (16 of 20 at the release); met | 12 runs and the lane clock-gate top pass; 99.1% / 98.6%; 29 of 30 and 17 of 20 (15 of 20 at the release); met |
| Function of revision 2 | trailer bit 61 truncated, ID 0x5452_5302 | bench cases, model self-test and trailer proof pass, and each fails on release 1.2's RTL or a broken bit; met | the same function, ID 0x5452_5361; bench, model self-test and trailer proof pass, and the bench fails on revision 2's RTL and ID; met |
| Metal-only change | base layers, pins, pin order and outline of 1.2; no cell added, moved or resized | frozen check passes; 8 spares used, 28 nets rerouted; only Metal1 to Metal5 and Via1 to Via4 differ; met | not applicable, a full-mask block in its own outline |
| Equivalence | routed netlist equals the RTL | the own equivalence run proves it equal to the RTL, and the sign-off proves it equal to the synthesized netlist; met | the sign-off proves the routed netlist equal to the synthesized netlist, and the own run proves it equal to the RTL in CI; met |
| Spare cells | both domains, inputs tied, within reach of every cell | 2,048 in 92 clusters; reach 249.2 um (seeder), 170.5 um (strip); met | 2,522 in 113 clusters; reach 224.1 um (seeder), 159.2 um (strip); met |
| Seeder-off four-state simulation | no unknown at always-on flops or ports | 106 outputs unknown, clean; met | 106 outputs unknown, clean; met |
| Clamps | every crossing passes a clamp | 106 clamps, 23 idle spare clamps; met | 106 clamps, 27 idle spare clamps; met |
| BIST on the final netlist | all 16 macros pass | pass; met | pass; met |
| Scan | every chain shifts, one clock and one domain each | 18 chains, chain 4 of 1,126 flops, 191 spare flops off them; met | 18 chains, chains 0 to 15 of 1,260 or 1,261 flops, 235 spare flops off them; met |
| DRC, LVS, routing, antennas | clean | clean; the kit's 862 extra rules found 0 markers (recorded with R30, run in the working checkout on R30's DEF); met | clean; the kit's 862 extra rules found 0 markers (R34, working checkout on R33's routed DEF); met |
| Hand-off views | readable alone, true of the layout | all read-backs pass, 456 of 456 model comparisons; abstract and pin table equal release 1.2's; met | R33 at commit 26c71d8 on the same clone and layout: every read-back passes but 3 of 456 model comparisons, shift-mode hold of a falling seed_ready up to 28.2 ps under the block's, listed in `signoff/pending`; open |

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout
(as `make ci THREADS=8`), is

    make ci

It runs the testbench with coverage and mutants through the sign-off
command, the proofs, the flow at full size through the ECO and GDS, the
flow's own checks, early sign-off, equivalence and the hand-off views. It
then runs revision 2 on that routed design (`make rev2_ci`) and the six-lane
derivative in its own build folder (`make six_ci`).

- `make signoff` signs off release 1.3 as before. It rebuilds release 1.2 to
  GDS, checks its routed DEF, builds revision 2 on it, runs the sign-off
  command whole with `signoff/woodbridge_trs_rev2.toml` and then the own
  checks on revision 2's layout.
- `make six_signoff` builds the derivative to GDS, runs the sign-off command
  whole with `signoff/woodbridge_trs_six_lanes.toml` and then the own checks
  and the derivative's function checks.
- `make six_release` runs the sign-off command's release run on the
  derivative's build.
- `make six_handoff` writes the derivative's hand-off views and reads each
  back.
- `make six_full_drc` runs the kit's extra DRC rules on a copy of the
  derivative's routed layout.
- `make six_counts`, `make six_xbar_paths`, `make six_power_event`,
  `make six_power_table`, `make six_pin_table` and `make six_picture` give
  the derivative's figures for its record and documents.
- `make handoff` writes release 1.2's hand-off views to `build/handoff/` and
  reads each back.

The project needs the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools given in
[Woodbridge-TRS flow tools](tools/README.rst), OpenROAD with OpenSTA,
Verilator, KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every result and is not committed.

## Closed and open

Closed:

- Release 1.4: the six-lane derivative, signed off from a clean checkout in its own outline (R33), with its bench at six lanes, the rotation check armed by dense_lanes_six, its own checks, hand-off views (3 model rows open) and the review rows DV-1 to DV-6; release 1.3 still signs off on the same checkout (R33).
- Release 1.3: revision 2's function, its edit from eight spares, the frozen and mask-layer checks, and the own checks, hand-off and extra DRC rules on the layout that the chip tapes out.
- Release 1.2: the spare clusters and their findings in the design review, the hold margin on the routed design and the ECO record of each round.
- Release 1.1: the power goal, the power table, the register clock gates and the timing models as the sign-off times the block.
- Release 1.0: the second review's cases SR-4 to SR-6 and the lane clock gate's rule.

Open:

- Density is not checked on the block and is left to the chip, which adds the fill.
- No mutant was drawn in revision 2's new logic.
- The trailer proof of revision 2 assumes that the lanes' seeds have bit 63 low, and from reset alone it cannot reach 65,535 seeds.
- The shift mode's worst output setup fell from +22.71 ns (R27) to +22.49 ns (R30) because of the tap for read data bit 1.
- The clock tree draws 2.84 uW for each clocked pin (R30) against release 1.1's target of 2.0 uW.
- The chip must run its antenna check again with release 1.2's abstract, which revision 2's equals.
- No fault grading was run on the spares or on revision 2's new logic.
- One macro clock, of layer-2 bank 3, arrives 0.394 ns (R26) ahead of its read registers against the plan's 0.3 ns.
- Five mutants survive the mutation check (R30), and a sixth at a release (R25).
- In the mutation check the lane clock-gate top falls back to the looser rule of 48 empty cycles of the block.
- The ready-until-reload check resolves two hclk cycles (40 ns).
- The timing models' comparison at the constraints' drive and load rests on a limit derived by reasoning.
- No tool on this machine reads the whole UPF.
- hresetn and rst_core_n have no port budget.
- Clock insertion is 3.07 ns at slow (R30) against the plan's 2 ns.
- Derivative: full-occupancy power is 108.93 mW (R33), 1% under its 110 mW goal and 5 to 7 mW over the plan's estimate, because the layer-3 macros draw 40% more than at five lanes.
- Derivative: the clock tree draws 2.96 uW for each clocked pin (R33), in `signoff/pending`, and clock insertion is 3.41 ns against the plan's 2 ns.
- Derivative: the reference event takes 5,095 cycles, 2.0% inside the 5,200-cycle bound.
- Derivative: the lanes are not fenced, so the placer interleaves them in the lane band rather than setting them in index order.
- Derivative: no RTL assertion checks the round-robin order or that a bank's address is its granted lane's; the seed comparison with the model stands in.
- Derivative: four mutants survive (R33), and two lane clock-gate mutants more at a release, which only the lane clock-gate top catches; sparse_bins, which kills a walker mutant, runs at six lanes only.
- Derivative: layer-2 banks 1 and 2 are clocked 0.04 ns ahead of their read registers after the tree, against the plan's 0.3 ns.
- Derivative: in shift mode the timing model's hold of a falling seed_ready is up to 28.2 ps under the block's (3 of 456 comparisons, in `signoff/pending`).

## Release notes

The [Woodbridge-TRS release notes](doc/release_notes.rst) give the release
history, how to rebuild each earlier release and the longer explanations of
the open items. They also hold release 1.2's figures, the make targets, the
hand-off views and the list of documents.
