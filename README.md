# Woodbridge-TRS

Woodbridge-TRS is the triplet seeder of a Level-2 tracking-trigger ASIC. It
bins the inner-barrel pixel hits of an event into SRAM, takes calorimeter
regions of interest one at a time, pairs layer-1 and layer-2 hits inside
each, extrapolates every pair that passes the doublet cuts to the beamline and
to layer 3, and sends one seed for every layer-3 hit in the predicted window.
It is one flat block, `woodbridge_trs`, in IHP SG13G2 at 125 MHz with 16 SRAM
macros. The seeding core is on a switched rail (VDD_SEED), and ports,
registers and clamps sit in an always-on strip along the south edge.

Two blocks are delivered, both built from revision 4 of the sources: release
1.7 with five doublet lanes and about 89,000 cells, in the locked outline,
and release 1.8, the six-lane derivative for a second chip at a higher event
rate, in its own outline. Revision 4 mends a fault of releases 1.5 and 1.6:
one lane's full doublet FIFO stopped the broadcast to every lane, so events
whose doublets sit on half the inner hits ran over their bound. A lane now
hands a doublet to the next lane when that lane has room, and only a FIFO
tag travels with each layer-3 read, which also brings release 1.8 within its
power goal. Their sign-off configurations are
`signoff/woodbridge_trs_rev4.toml` and `signoff/woodbridge_trs_six_lanes.toml`.

![Routed layout](doc/images/woodbridge_trs_rev4.png)

The picture shows the routed layout of release 1.7, with cells coloured by
placement density (`make rev4_picture`).

## Targets and results

The figures are from run R37, which ran the whole sign-off on both blocks in
the working checkout with the sources and flow of commit e1eaa8f (the
derivative's run repeated with the pending rows of commit 98f3957), unless a
cell names another run. A clean clone of commit 98f3957 routed the same
five-lane DEF byte for byte.
Every run is listed in [Woodbridge-TRS runs](runs/index.rst). Rows not
marked met are open.

| Target | Requirement | Release 1.7, five lanes | Release 1.8, six lanes |
|---|---|---|---|
| Reference event | every event at most 31,200 / LANES cycles (6,240 at 5 lanes, 5,200 at 6) | longest interval 5,173 cycles in the reference case, 5,171 in the track case and 5,499 in the half-track case (lane_cycles 27,495); met | 3,894, 4,074 and 4,561 cycles (lane_cycles 27,366); met |
| Event time at other lane counts | 3 to 8 lanes accepted | 7,921, 5,958, 5,499, 4,561, 4,164 and 3,840 cycles at 3 to 8 lanes on the RTL (`make rev4_lanes`), each within its bound; met | the same RTL |
| Fault of releases 1.5 and 1.6 | no lane's full FIFO holds an event over its bound | the half-track case passes, and fails on revision 3's RTL (6,746 cycles); met | passes at six lanes (5,628 cycles on revision 3's RTL); met |
| Setup, each mode | 125 MHz at slow, 5% OCV, 3% uncertainty | func +0.296, off +0.397, shift +21.14 ns; met | func +0.135, off +0.264, shift +22.47 ns; met |
| Hold | every mode at every corner; goal at least 0.05 ns with the 50 ps uncertainty | func +0.102, off +0.115, shift +0.102 ns at fast; met | func +0.101, off +0.124, shift +0.101 ns at fast; met |
| Full-occupancy power | goal at most 100 mW (five lanes) and 110 mW (six lanes), power run, typical | 85.97 mW; met | 98.36 mW; met |
| Workload run power | reference, track and half-track cases, no limit | 72.81 mW (`make rev4_power_event`) | 83.76 mW (`make six_power_event`) |
| Static IR drop | under 2% at 1.25 x full-occupancy power | 0.34% at 85.97 mW, 0.42% at 1.25 x; met | 0.40% at 98.36 mW, 0.50% at 1.25 x; met |
| Clock skew, sign-off | port skew within the bar | clock skew 0.390 ns, port-register skew 0.133 ns; met | clock skew 0.329 ns, port-register skew 0.126 ns; met |
| Clock insertion | the plan's 2 ns at slow; no limit applies | 3.32 ns; skew and slew pass; open | 3.47 ns; skew and slew pass; open |
| Clock tree, own check | all clk_core sinks, slow | 3.069 to 3.694 ns, skew 0.625 ns, 19,916 sinks; passes | 3.213 to 3.760 ns, skew 0.547 ns, 22,378 sinks; passes |
| Clock tree per clocked pin | release 1.1's target, at most 2.0 uW | 3.20 uW; open, in `signoff/pending` | 3.10 uW; open, in `signoff/pending` |
| Utilization and die | die at most 5,650,000 um2 (locked), 62%; the derivative's die from its own outline | 3000.48 x 1878.66 um, 64.09% against 62%; die met, utilization open | 3168.48 x 1984.50 um (goal at most 6,300,000 um2), 61.38%; met |
| Cells | about 100,000 | 88,673 synthesized; met | 99,441 synthesized; met |
| Bench, coverage, mutants | every run passes; coverage 90%; mutants 85% and 70% | 12 runs and the lane clock-gate top pass; 99.1% / 98.7% (lines / branches); 28 of 30 and 18 of 20 (17 of 20 at a release); met | the same; 99.1% / 98.7%; 28 of 30 and 18 of 20 (16 of 20 at a release); met |
| Equivalence | routed netlist equals the RTL | the sign-off proves the routed netlist equal to the synthesized netlist and compares the synthesized netlist with the RTL (382 of 63,207 points by 20,000 random cycles); the own proof against the RTL (`make rev4_equivalence`) ends without a verdict (325 registers without a partner in a run of 11 minutes); open | the same (450 of 70,572 points by random cycles); the own proof (`make six_equivalence`) not run; open |
| Own checks | scan through every chain, four-state reset, seeder-off, clamps, BIST of 16 macros | 18 chains shift; no control output unknown after reset; 106 seeder outputs unknown reach no always-on flop or port, each through one clamp; 27 idle spare clamps; BIST passes all 16 macros; met | 18 chains shift (up to 1,368 flops); no control output unknown after reset; 106 seeder outputs unknown reach no always-on flop or port, each through one clamp; 27 idle spare clamps; BIST passes all 16 macros; met |
| Spare cells | both domains, inputs tied, within reach of every cell | 2,346 in 105 clusters; reach 192.6 um (seeder), 153.7 um (strip); met | 2,522 in 113 clusters; reach 242.2 um (seeder), 162.8 um (strip); met |
| DRC, LVS, routing, antennas | clean | clean; the kit's extra DRC rules not run on this layout; met | clean; extra rules not run; met |
| Hand-off views | readable alone, true of the layout | every read-back passes, 456 of 456 model comparisons (largest 14.20 ps); met | every read-back passes, 456 of 456 model comparisons (largest 12.30 ps); met |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed; met | SIGNOFF PASS, 29 passed; met |

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout
(as `make ci THREADS=8`), is

    make ci

It runs, for revision 4 of the five-lane block, the testbench with coverage
and mutants through the sign-off command, the function checks and proofs,
the event time at 3 to 8 lanes, synthesis, the flow at full size through
the ECO rounds and GDS, the flow's own checks with their bad cases, early
sign-off and the hand-off views. It then runs revision 2's
function checks and the six-lane derivative in its own build folder
(`make six_ci`).

- `make signoff` builds release 1.7 to GDS, runs the sign-off command whole
  with `signoff/woodbridge_trs_rev4.toml` and then the own checks, function
  checks and the event time at every lane count on the same layout.
- `make six_signoff` does the same for release 1.8 with
  `signoff/woodbridge_trs_six_lanes.toml`.
- `make rev4_handoff` and `make six_handoff` write each block's hand-off
  views and read each back.
- `make rev4_power_event` and `make six_power_event` give the power of the
  workload run, `make rev4_lanes` the event time at 3 to 8 lanes.
- `make rev3_signoff`, `make signoff_1_3` and `make signoff_1_2` sign off
  the earlier releases on this checkout (below).

The project needs the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools given in
[Woodbridge-TRS flow tools](tools/README.rst), OpenROAD with OpenSTA,
Verilator, KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every result and is not committed.

## Closed and open

Closed:

- Landing test: `.ci/run` passed on a clean clone of commit 98f3957 with an empty HOME in 4,153 s (run R37's record); the later commits change documents, records and the derivative's rows of `signoff/pending`, which only its own checks read.
- Revision 4, releases 1.7 and 1.8: a lane hands a doublet to the next lane instead of one full FIFO stopping the broadcast to every lane; the half-track case joins the workload run and fails on revision 3's RTL; every event of the three workload cases within its bound at 3 to 8 lanes on the RTL; both blocks laid out anew and run through the whole sign-off (R37), both signed off, with release 1.8 within its power goal (98.36 mW against 110 mW) and all 456 of its timing-model comparisons within their limits; review rows RV-8 and RV-9.
- Revision 3, releases 1.5 and 1.6 (R36): the reference and track cases within their bound, hresetn during an apply and the register reads after hresetn; release 1.5 signed off. Its targets stay in `rev3/` outside `make ci`, and at commit 8333941 `make ci` and `make signoff` run them.
- Release 1.4: the six-lane derivative in its own outline (R33).
- Release 1.3: revision 2's function, made in metal on release 1.2 (R30); its edit scripts stay in `eco/` and run at commit ec48e39.
- Releases 1.0 to 1.2: the first sign-off, the power goal and register clock gates, the spare clusters and the hold margin on the routed design.

Open:

- Release 1.7 fills 64.09% of its core against the 62% target, because its die is locked at 5,650,000 um2.
- The event time depends on the content. The least margin on the RTL is 60 cycles (1.5%) at eight lanes and 293 (6.6%) at seven; seven more draws of the half-track case took up to 5,629 cycles at five lanes and 4,933 at six (R37), and an event whose doublets crowd onto fewer inner hits can take longer. No proof covers the hand-over's room rule; the assertion `a_doublet_room` checks it in every run of the testbench.
- Releases 1.2 to 1.6 miss the event bound on some case: 1.2 and 1.3 on the reference case (6,298 cycles against 6,240), 1.4 on the track case (5,772 against 5,200), 1.5 and 1.6 on the half-track case (6,746 and 5,628). `make signoff_1_3` and `make signoff_1_2` fail their workload run in this checkout; `make rev3_signoff` passes, because revision 3's workload run does not play the half-track case.
- No testbench run asserts rst_core_n during an apply (review finding RV-4).
- The ID registers read the same at revisions 2, 3 and 4.
- The clock tree draws 3.20 uW (five lanes) and 3.10 uW (six lanes) for each clocked pin against release 1.1's target of 2.0 uW, and clock insertion is 3.32 and 3.47 ns against the plan's 2 ns.
- The own equivalence proof of the routed netlist against the RTL ends without a verdict at revision 4 (325 registers without a partner in a run of 11 minutes), as at revision 3, and was not run on the derivative's netlist, so it stands outside `make ci`; the sign-off's equiv and rtl checks stand in.
- Two mutants survive in each block, and one or two more in control logic at a release; `next_event` without reset rests on reasoning without a proof.
- The kit's extra DRC rules and the sign-off command's `--release` run were not run on the new layouts; density is left to the chip; no fault grading was run.
- Derivative: the lanes are not fenced, and no RTL assertion checks the round-robin order or a bank's address.
- As before: the ready-until-reload check resolves two hclk cycles, the timing models' comparison at the drive and load rests on a limit derived by reasoning, no tool here reads the whole UPF, and hresetn and rst_core_n have no port budget.

## Release notes

The [Woodbridge-TRS release notes](doc/release_notes.rst) give the release
history, how to rebuild each earlier release and the longer explanations of
the open items, with the make targets and the hand-off views.
