# Woodbridge-TRS

Woodbridge-TRS is the triplet seeder of a Level-2 tracking-trigger ASIC. It
bins the inner-barrel pixel hits of an event into SRAM, takes calorimeter
regions of interest one at a time, pairs layer-1 and layer-2 hits inside
each, extrapolates every pair that passes the doublet cuts to the beamline and
to layer 3, and sends one seed for every layer-3 hit in the predicted window.
It is one flat block, `woodbridge_trs`, in IHP SG13G2 at 125 MHz with 16 SRAM
macros. The seeding core is on a switched rail (VDD_SEED), and ports,
registers and clamps sit in an always-on strip along the south edge.

Two blocks are delivered, both built from revision 3 of the sources: release
1.5 with five doublet lanes and about 88,000 cells, in the locked outline,
and release 1.6, the six-lane derivative for a second chip at a higher event
rate, in its own outline. Revision 3 mends three faults of releases 1.3 and
1.4: reference events over their bound, hresetn during an apply loading the
register reset values into the seeder, and the first register reads after
hresetn returning zero. Their sign-off configurations are
`signoff/woodbridge_trs_rev3.toml` and `signoff/woodbridge_trs_six_lanes.toml`.

![Routed layout](doc/images/woodbridge_trs_rev3.png)

The picture shows the routed layout of release 1.5, with cells coloured by
placement density (`make rev3_picture`).

## Targets and results

The figures are from run R36, which ran the whole sign-off on both blocks on a clean clone
of commit 8333941, unless a cell names another run. Every run is listed in
[Woodbridge-TRS runs](runs/index.rst). Rows not marked met are open.

| Target | Requirement | Release 1.5, five lanes | Release 1.6, six lanes |
|---|---|---|---|
| Reference event | every event at most 31,200 / LANES cycles (6,240 at 5 lanes, 5,200 at 6) | longest interval 5,200 cycles in the reference case and 5,424 in the track case (lane_cycles 27,120); met | 3,967 and 4,222 cycles (lane_cycles 25,332); met |
| Event time at other lane counts | 3 to 8 lanes accepted | 8,035, 5,970, 5,424, 4,222, 4,047 and 3,513 cycles at 3 to 8 lanes on the RTL (`make rev3_lanes`), each within its bound; met | the same RTL |
| Faults of releases 1.3 and 1.4 | hresetn leaves the seeder's set and the register reads | apply_reset and reset_reads pass, and fail on revision 2's RTL; met | both pass at six lanes; met |
| Setup, each mode | 125 MHz at slow, 5% OCV, 3% uncertainty | func +0.530, off +0.500, shift +22.07 ns; met | func +0.391, off +0.413, shift +23.33 ns; met |
| Hold | every mode at every corner; goal at least 0.05 ns with the 50 ps uncertainty | func +0.102, off +0.129, shift +0.102 ns at fast; met | func +0.102, off +0.129, shift +0.102 ns at fast; met |
| Full-occupancy power | goal at most 100 mW (five lanes) and 110 mW (six lanes), power run, typical | 94.60 mW; met | 110.92 mW against 110 mW; open, in `signoff/pending` |
| Workload run power | reference and track cases, no limit | 81.92 mW (the event configuration on R36's routed DEF in the working checkout) | 97.73 mW (the same) |
| Static IR drop | under 2% at 1.25 x full-occupancy power | 0.36% at 94.60 mW, 0.45% at 1.25 x; met | 0.39% at 110.92 mW, 0.49% at 1.25 x; met |
| Clock skew, sign-off | port skew within the bar | clock skew 0.354 ns, port-register skew 0.190 ns; met | clock skew 0.329 ns, port-register skew 0.127 ns; met |
| Clock insertion | the plan's 2 ns at slow; no limit applies | 3.24 ns; skew and slew pass; open | 3.49 ns; skew and slew pass; open |
| Clock tree, own check | all clk_core sinks, slow | 3.110 to 3.568 ns, skew 0.458 ns, 20,441 sinks; passes | 3.264 to 3.785 ns, skew 0.521 ns, 23,008 sinks; passes |
| Clock tree per clocked pin | release 1.1's target, at most 2.0 uW | 2.96 uW; open, in `signoff/pending` | 3.10 uW; open, in `signoff/pending` |
| Utilization and die | die at most 5,650,000 um2 (locked), 62%; the derivative's die from its own outline | 3000.48 x 1878.66 um, 64.30% against 62%; die met, utilization open | 3168.48 x 1984.50 um (goal at most 6,300,000 um2), 61.61%; met |
| Cells | about 100,000 | 88,468 synthesized; met | 97,703 synthesized; met |
| Bench, coverage, mutants | every run passes; coverage 90%; mutants 85% and 70% | 12 runs and the lane clock-gate top pass; 99.1% / 98.6% (lines / branches); 28 of 30 and 18 of 20 (17 of 20 at a release); met | the same; 99.1% / 98.6%; 28 of 30 and 18 of 20 (16 of 20 at a release); met |
| Equivalence | routed netlist equals the RTL | the sign-off proves the routed netlist equal to the synthesized netlist and compares the synthesized netlist with the RTL (220 of 64,782 points by 20,000 random cycles); the own proof against the RTL (`make rev3_equivalence`) ends without a verdict; open | the same (`make six_equivalence`); open |
| Own checks | scan through every chain, four-state reset, seeder-off, clamps, BIST of 16 macros | 18 chains shift; no control output unknown after reset; 106 seeder outputs unknown reach no always-on flop or port, each through one clamp; 27 idle spare clamps; BIST passes all 16 macros (R36, at commit 2746406); met | 18 chains shift (0 to 15 of 1,406 or 1,407 flops); no control output unknown after reset; 105 seeder outputs unknown reach no always-on flop or port, each through one clamp; 27 idle spare clamps; BIST passes all 16 macros (R36, at commit 2746406); met |
| Spare cells | both domains, inputs tied, within reach of every cell | 2,346 in 105 clusters; reach 194.4 um (seeder), 153.9 um (strip); met | 2,522 in 113 clusters; reach 196.2 um, 164.7 um; met |
| DRC, LVS, routing, antennas | clean | clean; the kit's extra DRC rules not run on this layout; met | clean; extra rules not run; met |
| Hand-off views | readable alone, true of the layout | every read-back passes, 456 of 456 model comparisons (largest 11.50 ps); met | every read-back passes but 2 of 456 model comparisons (scan inputs' setup at typical, 15.0 ps against 12.4 ps), in `signoff/pending`; open |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed; met | SIGNOFF FAIL on one goal (power), now listed, so the block is not signed off; open |

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout
(as `make ci THREADS=8`), is

    make ci

It runs, for revision 3 of the five-lane block, the testbench with coverage
and mutants through the sign-off command, the function checks and proofs,
the event time at 3 to 8 lanes, synthesis, the flow at full size through
the ECO rounds and GDS, the flow's own checks with their bad cases, early
sign-off and the hand-off views. It then runs revision 2's
function checks and the six-lane derivative in its own build folder
(`make six_ci`).

- `make signoff` builds release 1.5 to GDS, runs the sign-off command whole
  with `signoff/woodbridge_trs_rev3.toml` and then the own checks, function
  checks and the event time at every lane count on the same layout.
- `make six_signoff` does the same for release 1.6 with
  `signoff/woodbridge_trs_six_lanes.toml`.
- `make rev3_handoff` and `make six_handoff` write each block's hand-off
  views and read each back.
- `make rev3_power_event` and `make six_power_event` give the power of the
  workload run, `make rev3_lanes` the event time at 3 to 8 lanes.
- `make signoff_1_3` and `make signoff_1_2` sign off the earlier releases
  on this checkout; they now fail the workload run (below).

The project needs the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools given in
[Woodbridge-TRS flow tools](tools/README.rst), OpenROAD with OpenSTA,
Verilator, KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every result and is not committed.

## Closed and open

Closed:

- Landing test: `.ci/run` passed on a clean clone of commit 99728f1 with an empty HOME in 3,689 s (run R36's record); later commits change records only.
- Revision 3, releases 1.5 and 1.6: the three faults of releases 1.3 and 1.4 mended, each with a testbench run that fails on revision 2's RTL; every reference event within its bound at 3 to 8 lanes on the RTL; both blocks laid out anew and run through the whole sign-off (R36), release 1.5 signed off; the review rows RV-1 to RV-7.
- Release 1.4: the six-lane derivative in its own outline (R33), now rebuilt as release 1.6.
- Release 1.3: revision 2's function, made in metal on release 1.2 (R30); its edit scripts stay in `eco/` and run at commit ec48e39.
- Releases 1.0 to 1.2: the first sign-off, the power goal and register clock gates, the spare clusters and the hold margin on the routed design.

Open:

- Release 1.6 draws 110.92 mW at full occupancy against its goal of 110 mW (R36), listed in `signoff/pending`, so it is not signed off.
- Release 1.5 fills 64.30% of its core against the 62% target, because its die is locked at 5,650,000 um2.
- Releases 1.2 and 1.3 miss the reference event's bound (6,298 cycles against 6,240 on the reference case) and release 1.4 on the track case (5,772 against 5,200); their sign-offs fail the workload run of the testbench from the lock in this checkout.
- The event time depends on the content; the least margin on the RTL is 9.2% at seven lanes.
- No testbench run asserts rst_core_n during an apply (review finding RV-4).
- The ID registers read the same at revisions 2 and 3.
- Release 1.6's timing models differ from the block by 15.0 ps (limit 12.4 ps) in the scan inputs' setup at typical in func and shift, listed in `signoff/pending`.
- The clock tree draws 2.96 uW (five lanes) and 3.10 uW (six lanes) for each clocked pin against release 1.1's target of 2.0 uW, and clock insertion is 3.24 and 3.49 ns against the plan's 2 ns.
- The own equivalence proof of each routed netlist against revision 3's RTL ends without a verdict (none within 420 s, none after 1,500 s with both resets named), so it stands outside `make ci`; the sign-off's equiv and rtl checks stand in.
- Two mutants survive in each block, and one or two more in control logic at a release; `next_event` without reset rests on reasoning without a proof.
- The kit's extra DRC rules were not run on the new layouts; density is left to the chip; no fault grading was run.
- Derivative: the lanes are not fenced, and no RTL assertion checks the round-robin order or a bank's address.
- As before: the ready-until-reload check resolves two hclk cycles, the timing models' comparison at the drive and load rests on a limit derived by reasoning, no tool here reads the whole UPF, and hresetn and rst_core_n have no port budget.

## Release notes

The [Woodbridge-TRS release notes](doc/release_notes.rst) give the release
history, how to rebuild each earlier release and the longer explanations of
the open items, with the make targets and the hand-off views.
