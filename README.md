# Woodbridge-TRS

Woodbridge-TRS is the triplet seeder of a Level-2 tracking-trigger ASIC. It
bins the inner-barrel pixel hits of an event into SRAM, takes calorimeter
regions of interest one at a time, pairs layer-1 and layer-2 hits inside
each, extrapolates every pair that passes the doublet cuts to the beamline and
to layer 3, and sends one seed for every layer-3 hit in the predicted window.
It is one flat block, `woodbridge_trs`, in IHP SG13G2 at 125 MHz with 16 SRAM
macros. The seeding core is on a switched rail (VDD_SEED), and ports,
registers and clamps sit in an always-on strip along the south edge.

Two blocks are delivered, both built from revision 5 of the sources: release
1.9 with five doublet lanes and about 95,000 cells, in the locked outline,
and release 1.10, the six-lane derivative for a second chip at a higher event
rate, in its own outline. Revision 5 mends a fault of releases 1.7 and 1.8:
a doublet could move to the next lane only as it left the lane's last stage,
so one lane's full doublet FIFO still stopped the broadcast to every lane, and
events whose doublets sit on a quarter of the inner hits ran over their
bound. A lane now passes the doublet at the tail of its FIFO to the next lane
whenever it holds two more than that lane, also while the broadcast stands.
Their sign-off configurations are `signoff/woodbridge_trs_rev5.toml` and
`signoff/woodbridge_trs_six_lanes.toml`.

![Routed layout](doc/images/woodbridge_trs_rev5.png)

The picture shows the routed layout of release 1.9, with cells coloured by
placement density (`make rev5_picture`).

## Targets and results

The figures are from run R38, which ran the whole sign-off on both blocks in
the working checkout with the sources and flow of commit 453805c, unless a
cell names another run. Every run is listed in
[Woodbridge-TRS runs](runs/index.rst). Rows not marked met are open.

| Target | Requirement | Release 1.9, five lanes | Release 1.10, six lanes |
|---|---|---|---|
| Reference event | every event at most 31,200 / LANES cycles (6,240 at 5 lanes, 5,200 at 6) | longest interval 5,174 cycles in the reference case, 5,164 in the track case, 5,233 in the half-track case and 5,422 in the quarter-track case (lane_cycles 27,110); met | 3,901, 3,958, 4,090 and 4,402 cycles (lane_cycles 26,412); met |
| Event time at other lane counts | 3 to 8 lanes accepted | 8,268, 5,877, 5,422, 4,402, 4,125 and 3,821 cycles at 3 to 8 lanes on the RTL (`make rev5_lanes`), each within its bound; met | the same RTL |
| Fault of releases 1.7 and 1.8 | no lane's full FIFO holds an event over its bound while other lanes have room | the quarter-track case passes, and fails on revision 4's RTL (6,736 cycles); met | passes at six lanes (5,997 cycles on revision 4's RTL); met |
| Setup, each mode | 125 MHz at slow, 5% OCV, 3% uncertainty | func +0.110, off +0.345, shift +20.24 ns; met | func +0.161, off +0.457, shift +21.48 ns; met |
| Hold | every mode at every corner; goal at least 0.05 ns with the 50 ps uncertainty | func +0.103, off +0.128, shift +0.103 ns at fast; met | func +0.097, off +0.118, shift +0.097 ns at fast; met |
| Full-occupancy power | goal at most 100 mW (five lanes) and 110 mW (six lanes), power run, typical | 85.51 mW; met | 100.77 mW; met |
| Workload run power | the four workload cases, no limit | not measured at revision 5 (72.81 mW at release 1.7, run R37) | not measured at revision 5 (83.76 mW at release 1.8, run R37) |
| Static IR drop | under 2% at 1.25 x full-occupancy power | 0.33% (VSS), 0.41% at 1.25 x; met | 0.38% (VDD_SEED), 0.48% at 1.25 x; met |
| Clocks, sign-off | skew and port skew within the bars | clocks check passes (24 of 24); met | clocks check passes (24 of 24); met |
| Clock insertion | the plan's 2 ns at slow; no limit applies | 3.40 ns at the sign-off's reference, 3.147 to 3.616 ns over 19,884 clk_core sinks; open | 3.38 ns, 3.161 to 3.621 ns over 22,346 sinks; open |
| Clock tree per clocked pin | release 1.1's target, at most 2.0 uW | 3.21 uW; open, in `signoff/pending` | 3.26 uW; open, in `signoff/pending` |
| Utilization and die | die at most 5,650,000 um2 (locked), 62%; the derivative's die from its own outline | 3000.48 x 1878.66 um, 65.00% against 62%; die met, utilization open | 3168.48 x 1984.50 um (goal at most 6,300,000 um2), 63.14% against 62%; die met, utilization open |
| Cells | about 100,000 | 95,542 synthesized; met | 108,098 synthesized; met |
| Bench, coverage, mutants | every run passes; coverage 90%; mutants 85% and 70% | 12 runs and the lane clock-gate top pass; 99.1% / 98.5% (lines / branches); 28 of 30 and 18 of 20 (17 of 20 at a release); met | the same; 99.1% / 98.5%; 28 of 30 and 18 of 20 (16 of 20 at a release); met |
| Equivalence | routed netlist equals the RTL | the sign-off proves the routed netlist equal to the synthesized netlist and compares the synthesized netlist with the RTL (all but 220 of 63,207 points by proof, those by 20,000 random cycles); the own proof against the RTL was not run at revision 5; open | the same (all but 312 of 70,630 points by proof); the own proof not run; open |
| Own checks | scan through every chain, four-state reset, seeder-off, clamps, BIST of 16 macros | 18 chains shift (up to 1,214 flops); no control output unknown after reset; 106 seeder outputs unknown reach no always-on flop or port, each through one clamp; 27 idle spare clamps; BIST passes all 16 macros; own clock check 3.300 to 3.785 ns, skew 0.485 ns, 19,916 sinks; met | 18 chains shift (up to 1,368 flops); no control output unknown after reset; 106 seeder outputs unknown reach no always-on flop or port, each through one clamp; BIST passes all 16 macros; own clock check 3.240 to 3.797 ns, skew 0.557 ns, 22,378 sinks; met |
| Spare cells | both domains, inputs tied, within reach of every cell | 2,346 in 105 clusters; reach 192.5 um (seeder), 153.9 um (strip); met | 2,522 in 113 clusters; reach 242.5 um (seeder), 162.3 um (strip); met |
| DRC, LVS, routing, antennas | clean | clean; the kit's extra DRC rules not run on this layout; met | clean; extra rules not run; met |
| Hand-off views | readable alone, true of the layout | every read-back passes, 456 of 456 model comparisons (largest 9.50 ps at the table start, 15.90 ps at the drive and load); met | every read-back passes, 456 of 456 model comparisons (largest 14.70 ps at the table start, 19.80 ps at the drive and load); met |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed; met | PASS |

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout
(as `make ci THREADS=8`), is

    make ci

It runs, for revision 5 of the five-lane block, the testbench with coverage
and mutants through the sign-off command, the function checks and proofs,
the event time at 3 to 8 lanes, synthesis, the flow at full size through
the ECO rounds and GDS, the flow's own checks with their bad cases, early
sign-off and the hand-off views. It then runs revision 2's
function checks and the six-lane derivative in its own build folder
(`make six_ci`).

- `make signoff` builds release 1.9 to GDS, runs the sign-off command whole
  with `signoff/woodbridge_trs_rev5.toml` and then the own checks, function
  checks and the event time at every lane count on the same layout.
- `make six_signoff` does the same for release 1.10 with
  `signoff/woodbridge_trs_six_lanes.toml`.
- `make rev5_handoff` and `make six_handoff` write each block's hand-off
  views and read each back.
- `make rev5_power_event` and `make six_power_event` give the power of the
  workload run, `make rev5_lanes` the event time at 3 to 8 lanes.
- `make rev4_signoff`, `make rev3_signoff`, `make signoff_1_3` and
  `make signoff_1_2` sign off the earlier five-lane releases on this
  checkout (below).

The project needs the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools given in
[Woodbridge-TRS flow tools](tools/README.rst), OpenROAD with OpenSTA,
Verilator, KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every result and is not committed.

## Closed and open

Closed:

- Revision 5, releases 1.9 and 1.10: a lane passes the doublet at the tail of its FIFO to the next lane whenever it holds two more, also while the broadcast stands, so no full FIFO stops the broadcast while other lanes have room; the quarter-track case joins the workload run and fails on revision 4's RTL; every event of the four workload cases within its bound at 3 to 8 lanes on the RTL; both blocks laid out anew and run through the whole sign-off (R38), both signed off, with release 1.10 at 100.77 mW against its goal of 110 mW; review row RV-10. The flow keeps the pins' buffers from repair, every read of the doublet FIFO stays within its entries, and the ECO keeps a setup margin of 0.05 ns.
- Revision 4, releases 1.7 and 1.8 (R37): the half-track case within its bound. Its targets stay in `rev4/` outside `make ci`, and at commit 13dcc56 `make ci`, `make signoff` and `make six_signoff` run them.
- Revision 3, releases 1.5 and 1.6 (R36): the reference and track cases within their bound, hresetn during an apply and the register reads after hresetn. Its targets stay in `rev3/` outside `make ci`, and at commit 8333941 `make ci` and `make signoff` run them.
- Release 1.4: the six-lane derivative in its own outline (R33).
- Release 1.3: revision 2's function, made in metal on release 1.2 (R30); its edit scripts stay in `eco/` and run at commit ec48e39.
- Releases 1.0 to 1.2: the first sign-off, the power goal and register clock gates, the spare clusters and the hold margin on the routed design.

Open:

- Landing test: not rehearsed on a clean clone for commit 453805c; in the working checkout its steps ran on the same builds (bench, coverage and mutants inside the whole sign-off, function checks, lanes, route check and its bad case, the spare bad cases, early sign-off of both blocks, the five-lane hand-off, the derivative's key case), and a clean clone of 453805c built revision 5's and the derivative's sources and resolved `make ci`. The last clean-clone run, of commit 98f3957 (R37), passed in 4,153 s.
- Release 1.9 fills 65.00% of its core against the 62% target, because its die is locked at 5,650,000 um2 and the tail read port adds about 72,000 um2 of cells; its room limit is 66%. Release 1.10 fills 63.14% of its outline against 62%.
- The event time depends on the content. The least margin on the RTL is 79 cycles (2.0%) at eight lanes and 332 (7.4%) at seven; other draws of the quarter-track and half-track cases and events with their doublets on two inner hits a window took up to 5,821 cycles at five lanes and 4,791 at six (R38). A lane whose last stage gives a doublet in most cycles while the next lane is as full can still stop the broadcast. No proof covers the hand-over's room rule; the assertion `a_doublet_room` checks it in every run of the testbench.
- The five-lane setup margin is smaller than at revision 4, though met in every mode and corner: +0.110 against +0.296 ns (+0.161 against +0.135 at six lanes).
- Releases 1.2 to 1.8 miss the event bound on some case: 1.2 and 1.3 on the reference case (6,298 cycles against 6,240), 1.4 on the track case (5,772 against 5,200), 1.5 and 1.6 on the half-track case (6,746 and 5,628), 1.7 and 1.8 on the quarter-track case (6,736 and 5,997). `make signoff_1_3`, `make signoff_1_2` and `make rev4_signoff` fail their workload run in this checkout; `make rev3_signoff` passes, because revision 3's workload run plays neither case.
- No testbench run asserts rst_core_n during an apply (review finding RV-4).
- The ID registers read the same at revisions 2 to 5.
- The clock tree draws 3.21 uW (five lanes) and 3.26 uW (six lanes) for each clocked pin against release 1.1's target of 2.0 uW, and clock insertion is 3.40 and 3.38 ns at the sign-off's reference against the plan's 2 ns.
- The own equivalence proof of the routed netlist against the RTL was not run at revision 5; at revisions 3 and 4 it ended without a verdict, so it stands outside `make ci`; the sign-off's equiv and rtl checks stand in.
- Two mutants survive in each block, and one or two more in control logic at a release; `next_event` without reset rests on reasoning without a proof.
- The kit's extra DRC rules, the sign-off command's `--release` run and the workload-run power were not run on the new layouts; density is left to the chip; no fault grading was run.
- Revision 5's bad cases stay in `rev5/cases` beside its patches, as revisions 3's and 4's do, rather than under `tests/cases`.
- Derivative: the lanes are not fenced, and no RTL assertion checks the round-robin order or a bank's address.
- As before: the ready-until-reload check resolves two hclk cycles, the timing models' comparison at the drive and load rests on a limit derived by reasoning, no tool here reads the whole UPF, and hresetn and rst_core_n have no port budget.

## Release notes

The [Woodbridge-TRS release notes](doc/release_notes.rst) give the release
history, how to rebuild each earlier release and the longer explanations of
the open items, with the make targets and the hand-off views.
