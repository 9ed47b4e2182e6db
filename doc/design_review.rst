..  ============================================================================
..  design_review.rst : review findings of the plan, with fixes
..  ============================================================================

============================
Woodbridge-TRS design review
============================

The implementation plan was checked against the requirements before design
work began. Concrete cases were worked through it cycle by cycle, and its
area, track, timing and IR budgets were recomputed. Findings DR-1 to DR-12
came from that check. Findings SR-1 to SR-6 came from a second reading
and concern cases that the plan allowed. LR-1 came from the first layout runs
at size. PR-1 to PR-9 came from a check of the register clock gates of
release 1.1 (plan, sections 7, 10 and 13.4) by an engineer who had no part
in them, who worked each case through the plan and the RTL and ran the
testbench on it. EB-1 to EB-5 came from a reading of the job of release 1.2
(spare cells and the hold margin on the routed design) before its plan was
written. SP-1 to SP-15 came from a check of that plan (section 16) by an
engineer who had no part in it, who worked a sample fix against one seeder
cluster and one strip cluster, seeder off, scan, equivalence and
utilization through it. MC-1 to MC-11 came from a reading of the job of
revision 2 (release 1.3, a change of function in metal and via layers on
release 1.2) before its edit was made. DV-1 to DV-6 came from a reading of
the job of the six-lane derivative (release 1.4) before its sources and
layout were made. RV-1 to RV-7 came from faults shown on the RTL of
releases 1.3 and 1.4 and from a reading of revision 3's changes before its
layout was made. RV-8 came from a fault shown on revision 3's RTL, RV-9
from revision 4's first layout, and RV-10 from a fault shown on revision 4's
RTL. Every fix stands in the
Woodbridge-TRS implementation plan or the Woodbridge-TRS interface
specification, and the last column names the testbench run or the check that
covers it.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - At about four layer-3 hits per doublet a reference event gives 10,240
       seeds. The seed port sends one word a cycle, so the event takes at
       least 10,241 cycles against 5,200 at six lanes, and adding lanes no
       longer helps.
     - high
     - The plan fixes the reference event's layer-3 content at about one
       hit in each predicted window and about six in the bins it overlaps,
       so 64 seeds and about 384 reads a window. Event time is the largest
       of four bounds plus fill (plan, section 5).
     - workload run, the ``lane_cycles`` goal, and the reference model's
       bounds for LANES 3 to 8
   * - DR-2
     - A merger that waits for every lane to finish a window hangs. A lane
       with three inner hits owes twelve or more seeds of window 0 to an
       8-entry FIFO, stalls, and never finishes the window. Separately, with
       seven seeds queued and four matching reads in flight, three returns
       find no room and are lost.
     - high
     - The merger streams the oldest open window and advances on every
       lane's end-of-window mark. A lane issues a read only while its seed
       FIFO has more free entries than reads in flight (plan, sections 4.2
       and 4.3).
     - backpressure run with ``seed_ready`` low for 500 cycles mid-window and
       a dense window, seed count and window order assertions, watchdog
   * - DR-3
     - The plan added a second broadcast slot on the claim that plain rounds
       miss the requirement at seven lanes. They take 3,840 cycles against
       4,457 and pass at every lane count. The second slot doubled the
       layer-2 reads and, with one shared stall, deadlocked against the
       merger when a lane held seeds of the next window.
     - medium
     - Plain rounds, with the next window's bins and first inner hits
       fetched during the last round.
     - workload run built at LANES = 3, 6, 7 and 8 outside the sign-off
       testbench
   * - DR-4
     - With the spare cycle only on the longest wires, lane 2 granted far
       bank 5 in cycle 100 and near bank 1 in cycle 101 receives both hits
       at the end of cycle 103. One is lost, the lane's reads in flight
       never return to zero, and the half is never released.
     - high
     - Every return takes exactly four cycles, through the retiming stage on
       every path (plan, section 4.1).
     - directed run with lanes alternating between far and near banks,
       assertions on the four-cycle return and on zero reads in flight at
       each trailer
   * - DR-5
     - The last beat of an event puts a layer-2 hit into empty bin 9. A
       cycle later the count reads 1 while the write still waits in the
       buffer of bank 1, and the idle sequencer reads and broadcasts an old
       or unknown word.
     - medium
     - A half goes to the readers only after ``hit_last`` and after all of
       its write buffers have drained, and its writes take priority from
       ``hit_last`` on (plan, section 3.3).
     - directed run with the last beat in the first slots that window 0
       reads, four-state simulation of the first event after reset
   * - DR-6
     - ``seed_ready`` is low while the output stage holds a seed, and a
       power-down sets ``iso_en`` and resets the seeder. The stage either
       keeps ``seed_valid`` high while off or drops it without a transfer,
       the event gets no trailer, and stale input beats feed the first event
       after power-up.
     - high
     - Power-down is taken at an event boundary after a drain, with a
       DRAINING state. A forced power-down empties the port stages and sets
       the cut flag. The port stages hold valid and ready low while
       ``iso_en`` is set (specification, section 6).
     - power_down run at sampled cycles, once with ``seed_ready`` low for
       1,000 cycles, with assertions on ``seed_valid`` and trailers
   * - DR-7
     - The reset synchronizers, ``seed_rst_n`` and ``iso_en`` are scan flops
       too. Shifting 0011 drives ``seed_rst_n`` low in half the cycles,
       which resets every seed chain, and the shifting ``iso_en`` clamps the
       seed scan outputs.
     - high
     - While ``scan_mode`` is high the resets follow their pins through a
       bypass mux, ``iso_en`` is held open and the seed clock gate is open.
     - scan shift simulation on the final netlist
   * - DR-8
     - Configuration by a bare toggle. A write to K0 in the hclk cycle after
       apply is taken or not depending on phase, ``hresetn`` alone flips the
       toggle and loads reset values mid-event, ``rst_core_n`` alone reloads
       or not depending on the parity of earlier applies, and an apply
       mid-event mixes constants within a window, so a seed can leave with z0
       outside the region now programmed.
     - high
     - Four-phase request and acknowledge with a staging set held until
       acknowledged and a readable busy flag. The shadow loads only between
       events and requests a reload after the seed reset or power-up
       (specification, section 5.3).
     - config run, reset_alone and reset_all runs
   * - DR-9
     - Layer-1 and layer-2 blocks two macros wide under the ends of the
       layer-3 south row left three 60 um gaps for about 760 crossing
       wires, about 170% of their tracks. The band heights added to
       1825.36 um in a 1825 um core before halos.
     - high
     - Layer-1 and layer-2 banks as columns at the west and east edges,
       layer-3 rows narrower than the space between them, merger and
       layer-3 counts in the lane band, crossings counted in the plan
       (section 11).
     - floorplan and scan target check, congestion of the first global route
       at the openings
   * - DR-10
     - Back to back reference events keep at most about 6 of the 16 banks
       busy, about 29 mW of macro power against 72 to 85 mW with all busy,
       so 1.6% on that workload would allow about 2.5% at the required load.
     - medium
     - A separate full-occupancy event is the power workload, and the 1.6%
       limit applies to it (plan, section 13).
     - power run with its lane and bank occupancy, sign-off power and IR
       checks
   * - DR-11
     - An outline sized at synthesis leaves out scan, about 23,000 flops at
       14.5 um2 more each, so placed utilization lands near 68% and near
       75% after the clock tree and repair. The shared units add to 32k
       cells, not 26k, so three lanes save about 35%.
     - medium
     - The outline is sized from the area after scan, clock tree and
       repair, 6.02 mm2 and 3102 by 1939 um as a first figure, and the cell
       figures are corrected at the first synthesis (plan, section 11.1).
     - cell counts of the first synthesis, utilization in the floorplan and
       scan target check
   * - DR-12
     - A limit of 200,000 cells lets the synthesized netlist reach 300,000.
     - medium
     - None to the limit. It is a ceiling against runaway synthesis, because
       the cell counts are estimates that synthesis settings alone move by
       half. The planned size is held by choosing LANES nearest to 100,000
       cells, and synthesis must stay under about 150,000 cells for sign-off
       to fit the machine.
     - cell count of every synthesis recorded in the run table
   * - SR-1
     - End-of-window marks were outside the seed FIFO credit. A lane with
       four free entries issues the last read of window w and three reads of
       window w + 1, all four match, and four seeds and the mark meet four
       entries.
     - high
     - Each mark passes the layer-3 request and return pipeline as a dummy
       read that takes an issue slot and a credit (plan, section 4.2).
     - directed run with ``seed_ready`` low
   * - SR-2
     - The hit port is inside event n + 1 and the window port inside event
       n when an orderly power-down is requested. Each port closed at its
       next event end, so event n + 1 was binned but never got its windows,
       its trailer never came, and the drain never ended.
     - high
     - Event counts for each port, a stop event that is the latest begun on
       either port, and each port open until it completes that event
       (specification, sections 6.1 and 6.2).
     - power_down run
   * - SR-3
     - A forced power-down or a soft reset cuts the hit port inside event
       n + 1 and the window port inside event n. Afterwards the rest of
       event n's windows met the rest of event n + 1's hits, and every later
       event stayed paired one off.
     - high
     - The event counts are kept in the strip, each port discards input
       through the latest event begun on either port, and both sources
       restart together after ``rst_core_n`` (specification, sections 6.3
       and 7.1).
     - cut run
   * - SR-4
     - An event has no region of interest: its only window word has an empty
       z range and the last bit set, between two normal events. If an empty
       window were skipped, the event would have no last window, its trailer
       would not be sent, and the next event's seeds would be counted in it.
     - medium
     - A window with an empty z range on either layer has no pairs but is
       dealt out like any other, and its last bit ends the event, whose
       trailer then carries a seed count of zero (specification, section
       3.3).
     - random run, case ``no_region``, with the trailer and the next
       event's seeds checked against the model
   * - SR-5
     - Repair puts a buffer between a seeder driver and its clamp. Placed in
       the strip on VDD_AON, its input floats while VDD_SEED is off and the
       clamp then guards an always-on net, so an unknown reaches the strip.
     - high
     - A cell added after the floorplan joins the strip only when its signal
       comes from the strip. Otherwise it stays in the seeder, so a crossing
       meets its clamp first, and the clamps are do-not-touch for repair
       (plan, section 7).
     - clamp trace on every layout, which fails on its bad case
       ``clamps_buffer_bad`` with an always-on buffer before a clamp
   * - SR-6
     - After power-up or ``rst_core_n`` the seeder requests its
       configuration reload while the clamps are still set. The clamped
       acknowledge and loaded flag then read 0 in the strip, and the ports
       could open before the seeder holds a configuration.
     - high
     - The power controller releases the clamps before the seeder requests
       the reload, and hit_ready and win_ready stay low from the release
       until APPLY [1] reads 1 (specification, sections 5.3 and 6.4).
     - reset_alone, reset_all and power_down runs, which check the ready
       outputs from the clamp release until APPLY [1] reads 1 and that the
       reload completes with the clamps released
   * - LR-1
     - The plan counts about 520 wires across the openings of the layer-3
       south row. The first global routes at size find 1,659 to 1,700 over
       2,508 tracks, with the gaps at 94 to 102% of their tracks and
       global-route setup 1.2 to 2.6 ns short, whatever the band placement
       or gap width.
     - high
     - Two causes lay behind the setup misses. The flow extracted with a
       tenth of the kit's via resistance and without sign-off's capacitance
       factors, so its repair stopped 0.64 ns short (run R13). The binner
       took both layers' slots from one look-up, which pulled the count sets
       of the west and east columns together; each layer now has its own
       (run R14). The openings stay busy, but the design routes clean at the
       62% outline and meets setup at sign-off.
     - crossing report of the global-route stage (runs R6 and R9), whole
       sign-off run R15
   * - PR-1
     - The clock-tree script hung every seeder gate on two feeders of at
       most eight pins each and built no tree below a nested gate. The 96
       new gates on the seed clock stop it, and the 80 lane entry gates
       would drive 65 to 95 flops each without a tree.
     - high
     - The clock-tree script takes gates at any depth and in any number and
       builds a tree below each within the fanout limit. It landed with
       the gates, before any layout of release 1.1.
     - clock-tree stage of every layout, fanout and slew in the sign-off
       timing, ``make signoff`` of release 1.1
   * - PR-2
     - A free register writes each gated entry, mostly with no logic
       between, and the capture clock passes one more gate (two in a lane).
       The hold multiplexer that added delay is gone, and 1.0's worst hold
       was +0.12 ns at the fast corner.
     - high
     - Each gate is taken from a point of the tree whose arrival, with the
       gate and its own tree, matches the free registers beside it, and is
       placed beside its bank. Hold repair works at the fast corner in
       every mode (plan, section 13.4).
     - hold at the fast corner in func, off and shift in the sign-off
       timing of release 1.1
   * - PR-3
     - The power plan counted 33 flops per doublet entry (95 in the RTL),
       register power per register rather than per clocked register, and
       neither the gates' own power nor the lanes' clocked share.
     - medium
     - Section 13.4 corrected. The estimate is about 80 mW rather than
       85 mW.
     - power run of release 1.1 with ``flow/power_table.py``
   * - PR-4
     - The plan said that the strip's alignment chain could shrink, but a
       tree sized for power rather than speed lengthens the seeder's
       insertion delay, and the chain must then grow.
     - medium
     - Section 13.4 states port-register skew as a target measured after
       the tree at every corner.
     - port skew in the sign-off timing, clock figures of the own checks
   * - PR-5
     - A mutant that loads a layer-3 write entry whenever the write pointer
       points at it survives the testbench. The entry holds data still to
       be written only when the buffer is full, and a full buffer writes
       that head to the macro in the same cycle.
     - low
     - Equivalent in function, so no fix. Proved on the RTL: the count
       stays within four, the pointers differ by the count, and a full
       buffer drains its head.
     - proof ``l3_write_entry`` (``make formal``) and its bad case
   * - PR-6
     - In capture a gated entry keeps its shifted value unless the pattern
       sets the gate's enable. The plan did not say so.
     - low
     - Section 10 describes shift and capture through the gates.
     - scan shift simulation through every chain (own check)
   * - PR-7
     - Equivalence pairs registers by name and relies on the gates being
       kept. A resized or cloned gate would break the pairing.
     - low
     - The gate cell is excluded from repair and sizing, so layout keeps
       each gate as synthesized.
     - equivalence of the routed netlist with the RTL (``make
       equivalence``), the sign-off equivalence check
   * - PR-8
     - The testbench's rule that lane gates close on an empty block never
       samples an entry gate, because the entry gates' clock stops with
       the lane gate. The layer-3 count gates have no reset term, unlike
       the binner's count gates.
     - none
     - An entry gate opens only on a push, which an empty lane never makes.
       The count flops have an asynchronous reset, so their gates need no
       reset term.
     - lane clock rule runs on the RTL and the netlist
   * - PR-9
     - The clock section still gave about 21,000 flops on the seed clock,
       against 18,815 registers in the design.
     - low
     - Corrected to about 17,500 on the seed clock.
     - none needed
   * - EB-1
     - Spare flops are scan flops, so the stitching, the floorplan check's
       chain count and the scan views' chain trace would chain them or
       count them as unchained.
     - medium
     - Spare flops stay off the chains. All three leave out the cells of
       the spare table, require each to be a tied spare, and still fail on
       a functional flop that is on no chain.
     - ``check_stitch_bad``, ``check_floorplan_spare_bad``,
       ``check_scan_spare_bad``; chain counts of run R26
   * - EB-2
     - A seeder signal that a later change takes into the strip must pass
       a clamp, and the clamp trace and the domain check take only the
       kit's AND2 and OR2 under the clamp naming.
     - medium
     - Each strip cluster holds two AND2 and one OR2 named
       ``spare_iso_lo_*`` and ``spare_iso_hi_*``, which the clamp naming
       includes. The clamp trace counts them as idle spare clamps, and an
       idle clamp outside the spare table is a fault.
     - clamp trace (own check), 24 spare clamps in run R26
   * - EB-3
     - The outline is fixed, so spares and hold cells must fit in release
       1.1's core.
     - medium
     - Section 16.4 derives the spare count and the room for hold cells
       from one point of utilization over release 1.1's 62.45%. The
       floorplan check fails above 63.5%.
     - floorplan check's room line and ``check_floorplan_room_bad``
   * - EB-4
     - Spares placed at typed coordinates or left free to move would stand
       on a macro or be moved by legalization, and repair or the clock tree
       could take them into use.
     - medium
     - Spares are made after global placement from the core area, rows and
       blockages of the database, fixed in place, gates and ties kept from
       repair and flops left free. The routed design's table is checked
       against placement's (place, cell, tied inputs, unread outputs, rail,
       domain, no overlap with a macro or halo). The sign-off's structure
       check needs no entry for them.
     - ``make eco`` (spare table check) and the sign-off's structure,
       equivalence and RTL checks in run R26
   * - EB-5
     - The router moves neighbours and clock trunks whatever the ECO
       touches, so one round of hold repair does not show that the margin
       holds after routing.
     - medium
     - After each route the ECO extracts and times again, and repeats
       until hold keeps its margin or three rounds have run. Its record
       gives the worst hold paths before and after, the cells added and
       every net whose wiring changed.
     - ECO record of run R27 (1,012 nets rerouted with unchanged
       connections, 135 of them clock nets)
   * - SP-1
     - A change that takes spares into use leaves them in the spare table
       and under the spare names, so the checks that leave out the
       table's cells would also leave out a used flop that stays off the
       chains.
     - medium
     - Section 16.7 requires a change to take used spares out of the
       table, give them functional names, stitch each used flop into a
       chain of its clock and domain, and give a first synchronizer stage
       the synchronizer naming.
     - plan, section 16.7 (a rule for the later change, no run)
   * - SP-2
     - "The nearest leaf" of the clock tree can belong to another gated
       branch, such as a lane entry gate, which would clock a new stage
       only when that entry loads. The reset and scan pins of a used flop
       were not given.
     - medium
     - Section 16.1 drives a new leaf from the branch of the register
       that the stage follows, names the resets by clock and unit and the
       scan pins, and checks the new leaf's hold against the margin.
     - plan, section 16.1 (no run)
   * - SP-3
     - The timing estimate put both legs of a fix on the spare gate. The
       leg to the cluster hangs on the tapped signal's driver, which a
       buffer behind the spare does not relieve.
     - medium
     - Section 16.3 counts both legs, about 0.63 ns for a drive-1 fix at
       full reach, 0.55 ns with the cluster's buf_4, and the other loads
       of the tapped net see the source leg.
     - plan, section 16.3 (estimate)
   * - SP-4
     - Sixteen clusters seemed to lie inside macro halos when the table's
       die coordinates were read against the plan's core coordinates.
     - none
     - The clusters are clear. The south row's halo starts at y 429.82 um
       in die coordinates and cluster s14 ends at 427.14 um. The table
       now says that it gives die coordinates, and the spare table check
       fails on any spare that overlaps a macro or a halo blockage.
     - spare table check in ``make eco`` (run R26)
   * - SP-5
     - The floorplan check passed utilization up to 66%, so nothing held
       the one-point limit of the fixed outline.
     - medium
     - The floorplan check fails above 63.5% (room line).
     - ``check_floorplan`` and ``check_floorplan_room_bad``
   * - SP-6
     - The plan's utilization of run R26 did not follow from 62.45% plus
       the spares and the ECO's hold cells.
     - low
     - Section 16.4 states that 62.45% includes release 1.1's own repair
       and hold cells, and gives R26's area by part. The design's own
       cells came out 12,541 um2 smaller.
     - area table of section 16.4 (run R26)
   * - SP-7
     - The 246 um bound holds only for a cluster at its grid centre, and
       32 of 84 stand away from it. The reach had no reference point and
       no check.
     - low
     - Section 16.3 measures the reach to the nearest point of a
       cluster's row, states that a spare can lie up to 82.56 um further,
       and the spare table check fails above 250 um. The strip's figure
       is derived again.
     - spare table check in ``make eco`` (249.2 and 170.5 um in run R26)
   * - SP-8
     - The floorplan tables of sections 11.2 and 11.3 still gave release
       1.0's places, so the placement of clusters could not be worked
       from the plan.
     - low
     - Both tables give release 1.1's core.
     - plan, sections 11.2 and 11.3
   * - SP-9
     - A new status bit synchronized on its own breaks the
       specification's rule that a STATUS read shows one clk_core cycle.
       Joining the snapshot needs a flop and a clock leaf on each clock,
       and the strip cluster had one leaf buffer.
     - low
     - Section 16.1 takes a new bit into the STATUS snapshot, and the
       strip cluster holds a second sg13g2_buf_2.
     - spare mix of run R26 (208 strip spares)
   * - SP-10
     - A new crossing was covered for the clamp trace only. The power
       intent, the off constraints and the clamp table of section 9.2
       also name the clamps.
     - low
     - Section 16.5 requires a change that adds a crossing to name its
       clamp in all three.
     - plan, section 16.5 (no run)
   * - SP-11
     - The hold repair named func and shift but not off, which the sign-
       off judges apart.
     - low
     - Section 16.7 states that off's paths are a subset of func's, so
       the same repair covers them.
     - hold slack in off in the sign-off (run R26)
   * - SP-12
     - The constant fix named a tie cell moved to the other rail, which
       changes the base layers.
     - low
     - Section 16.1 moves the pin to a spare tie cell or to a spare
       inverter with its input tied low.
     - plan, section 16.1
   * - SP-13
     - The spares' faults cannot be tested and would lower the scan
       coverage if counted.
     - low
     - Section 16.7 reports them apart.
     - plan, section 16.7 (no fault grading is run)
   * - SP-14
     - A seeder cluster has two flops, so a wide extra stage cannot be
       made within reach.
     - low
     - Section 16.1 states that a stage of one or two bits is covered per
       cluster, and one of more than about four bits goes beyond the
       reach.
     - plan, section 16.1
   * - SP-15
     - Nothing stated how a later change is shown to alter metal alone.
     - low
     - Section 16.7 compares each instance's cell, orientation and place
       and the base layers with release 1.2, as the sign-off's frozen
       check does, and proves the change against its own RTL.
     - plan, section 16.7 (for the later change)
   * - MC-1
     - A frozen table that names the layers the change routes on fails on
       every rerouted net, and a via counts on both of its layers, so the
       change's own vias would fail too.
     - high
     - The frozen table names the layers that must keep every shape:
       TopVia1, TopMetal1, TopVia2 and TopMetal2, above the signal layers.
       base_layers proves the change metal-only, and the record gives
       nets_rerouted (plan, section 17.4).
     - frozen check of the sign-off (run R30: 0 changes on each of the four
       layers, 28 nets rerouted)
   * - MC-2
     - The frozen check's base_layers matches cells by master and place,
       while cells_added and cells_removed count names, and the spare
       table check faults a cell under the spare naming that the table
       lacks. A used spare that keeps its name fails the table check.
     - medium
     - Used spares take the names of the logic that they implement (plan,
       sections 16.7 and 17.3), so each counts once as removed and once as
       added.
     - frozen check (run R30: 8 added, 8 removed, 0 resized, 0 moved) and
       the spare table check of the changed layout
   * - MC-3
     - The own checks and the hand-off read the base's spare table, which
       still lists the used spares, and taking a spare at a row's end can
       shrink the cluster and break the 250 um reach.
     - medium
     - The change's table is written by the same script from placement's
       list less the edit's spares, and every own check and the hand-off
       read it. The flop used is the cluster's first one, and the reach is
       recorded before and after (plan, section 17.3).
     - spare table check of the changed layout (2,048 spares, reach 249.2 um
       and 170.5 um before and after), own checks and hand-off of run R30
   * - MC-4
     - design.json already has the bench's limit of 12 runs, so a new run
       for the seed count cases cannot be added.
     - medium
     - The new cases join the overflow run of the changed bench, with the
       ID read at its start.
     - bench of run R30 (12 runs), and its bad case on release 1.2's RTL
   * - MC-5
     - Runs R27 and R28 record only a prefix of the routed DEF's SHA-256, so
       the base cannot be checked byte for byte.
     - medium
     - The full digest of the clean build of commit 503fae0 (run R28), which
       agrees with both prefixes, is committed where make base_check reads
       it, and make ci and make signoff stop on a different DEF.
     - base_check in CI and in run R30
   * - MC-6
     - Changed copies of the RTL, bench or model beside release 1.2's would
       leave two sources of truth and move the locked files.
     - medium
     - Every change is a patch in eco/rev2 that make applies to a copy under
       build/rev2/src, with its own design description. rtl/, tb/ and
       tests/cases stay as release 1.2 has them (plan, section 17.1).
     - lock check (LOCK PASS), and the copy's check that the patched model
       writes release 1.2's cases byte for byte
   * - MC-7
     - No cell can be added, so a hold miss that routing makes (EB-5) cannot
       be repaired as release 1.2's stage did.
     - high
     - Timing is met by the choice of spares and by wiring. The stage times
       every mode after its route and would use spare buffers as delay; the
       changed logic kept 0.16 ns of hold and none was needed (plan,
       section 17.4).
     - slack and goals of run R30, and the stage's record of slack before
       and after
   * - MC-8
     - Every pin that the edit connects loads an existing net, and many nets
       of the clock tree and of the reset and scan enable trees already
       drive the kit's fanout limit of 8.
     - high
     - Each tap is taken where the net has a free load: an inner net of the
       clock branch, an upstream net of the reset tree, a scan enable net
       with free loads. The stage fails on any net above 8 and records the
       loads before and after.
     - the stage's load table (7 loads at most) and the electrical check of
       run R30
   * - MC-9
     - The bench holds at most 131,072 expected entries in one case, which
       the two long events exceed together, and the run's watchdog of
       3,000 us does not cover the added output cycles.
     - medium
     - The 65,535-seed event is one case (65,793 entries) and the
       65,536-seed event with the event after it another (66,051 entries).
       The overflow run's watchdog is 4,100 us. The record gives the bench,
       gate-level and mutant times.
     - bench, gate-level simulation and mutants of run R30
   * - MC-10
     - The power intent's check puts only cells under u_seed in the seeder
       domain, and the seeder-off view takes every flop outside it as
       always-on, so a seeder spare under its spare name would be taken as
       an always-on cell.
     - high
     - Seeder spares are named under u_seed., and the strip's AND2 takes a
       name outside the clamp naming, since it is used as logic. The frozen
       table has no except entry.
     - UPF read-back, clamp trace and seeder-off simulation of run R30
   * - MC-11
     - Spare gates, ties and tie nets carry dont_touch, and a dont_touch
       cell takes no new connection.
     - medium
     - The stage clears the mark on exactly the used spares and the tie
       nets that their pins leave, and fails on any other marked cell or
       net that the edit would touch.
     - the stage's log (marks cleared on 8 cells and 7 tie nets)
   * - DV-1
     - The case dense_lanes has 10 inner hits a window, sized so that every
       lane holds one in both rounds at five lanes. At six lanes round 2
       fills only lanes 0 to 3, so the backpressure run's lane rotation
       check is never armed, and the run passes without checking it.
     - high
     - The derivative's patch adds dense_lanes_six, 12 inner hits a window
       (two full rounds at six lanes), to the backpressure run, and
       dense_lanes stays. The testbench keeps the list of cases that must
       arm the check and fails at the end of such a case when it never ran.
       Two bad cases show it: the list naming dense_lanes, and
       dense_lanes_six holding dense_lanes's files (plan, section 18.1).
     - backpressure run of run R33 (6 layer-1 hits in the first 6 seeds
       after the stall), ``make six_bench_bad``
   * - DV-2
     - The route check keys its rows as woodbridge_trs:slack and
       woodbridge_trs:routing from the shared design name, and the model
       read-back rows carry no design. A derivative's miss listed under
       such a key would also excuse release 1.2's route check, and the
       sign-off reads it as NAME:CHECK for revision 2's configuration,
       where nothing fails under it, so release 1.3's sign-off would fail.
     - high
     - Each own check takes its key from the name of the sign-off
       configuration that make passes (CHECK_NAME), written without a
       colon: NAME.slack, NAME.routing and NAME.view_models.GROUP.CLOCK.QUANTITY.
       The clock tree row is woodbridge_trs.clock_tree.per_pin. A row under
       another configuration's name excuses nothing.
     - route checks of both layouts in run R33, ``make six_route_key_bad``,
       ``make check_view_models_stale_bad``
   * - DV-3
     - Full-occupancy power rises with the sixth lane, and a goal copied
       from release 1.2 (100 mW) would be missed for a known reason, while
       none at all would leave the figure unjudged.
     - medium
     - The derivative's configuration sets a goal of at most 110 mW. The
       plan estimates 11 to 13 mW over release 1.3's 90.46 mW before the
       first layout and gives the measured figure after it (section 18.7).
     - power and goals of run R33
   * - DV-4
     - CI could route the derivative only globally, or fall back to global
       route when detailed routing is slow, and leave router faults to the
       sign-off.
     - medium
     - make six_ci routes the derivative in full, with the ECO rounds, and
       runs its route check, early sign-off, floorplan check and
       equivalence beside the base. A whole flow to GDS takes minutes, and
       CI's time with it is recorded.
     - CI on commit 26c71d8, 2,282 s with the derivative (run R33)
   * - DV-5
     - Shared scripts and checks change for the derivative, so release
       1.3's sign-off could break without a run, and CI compared only
       release 1.2's routed DEF with a digest.
     - high
     - On the clean checkout of the derivative's release run, make signoff
       for release 1.3 runs too. make rev2_check compares revision 2's
       routed DEF with run R30's full digest in CI and in make signoff,
       with a bad case on release 1.2's DEF.
     - make signoff of run R33, ``make rev2_check_bad``
   * - DV-6
     - The derivative's locked limits leave the die area out, because this
       job derives the outline, so no check would hold the outline once it
       is derived.
     - medium
     - The plan gives the derivation from the first routed trial (section
       18.2), and the derivative's configuration holds the resulting die
       area as a goal (at most 6,000,000 um2 for 3091.68 by 1939.14 um).
     - goals of run R33
   * - RV-1
     - The reference case at five lanes has trailer intervals of 6,113, 6,298
       and 6,203 cycles against 6,240, and events whose doublets come from
       tracks take up to 6,909. A lane stalls the broadcast to every lane
       once its 8-entry FIFO and pipeline could hold 7 items, each doublet
       holds its entry for about six reads, and lane 0 takes the extra inner
       hit of every window. The bench judged only the mean interval.
     - high
     - The bench judges every interval. Revision 3 has 12 entries, counts
       an item in S1 or S2 only once it has passed that stage's cut, and
       runs the deal on from window to window. The track case joins the
       workload run, and the event time is measured at 3 to 8 lanes (plan,
       sections 5.2 and 19).
     - workload run of run R36 (5,424 cycles at five lanes, 4,222 at six),
       ``make rev3_lanes``, ``make rev3_bench_bad``
   * - RV-2
     - hresetn 3 or 4 clk_core cycles after an APPLY write clears the
       configuration word while the seeder's synchronizer already holds the
       request, so the seeder takes the register reset values, or a mix of
       old and reset bits, and APPLY [1] still reads 1.
     - high
     - The word is loaded only as a request rises, which waits until the
       seeder's acknowledge has fallen, and hresetn no longer clears it. The
       acknowledge's synchronizer sits on the core reset, so the bus side
       sees the seeder's handshake through hresetn (plan, section 19.2).
     - apply_reset in the config run of run R36 (hresetn at every clk_core
       cycle of an apply, at two phases), ``make rev3_bench_bad``
   * - RV-3
     - After hresetn and the two idle cycles, the first STATUS and EVENTS
       reads return zero, and APPLY [1] reads 0 for two cycles, because the
       snapshot registers and the loaded flag's synchronizer are cleared by
       hresetn and refill only after the channel restarts.
     - medium
     - Both ends of the status channel and the loaded flag's synchronizer
       sit on the core reset, so hresetn leaves them and the snapshots
       continue through it (interface specification, section 7.1).
     - reset_reads in the reset_alone run of run R36 (six orders, block ON
       and OFF), ``make rev3_bench_bad``
   * - RV-4
     - With the configuration word on the core reset alone, rst_core_n
       clears it while the request, on hresetn, stays high, and the seeder,
       released later, takes the reset values as its set. It then holds a
       set, so the reload that section 7.1 of the specification promises
       never comes.
     - high
     - The word is cleared only while both resets are asserted, through a
       synchronizer of its own in hclk. Either reset alone leaves it.
     - by reasoning; no bench run asserts rst_core_n during an apply, which
       stays open
   * - RV-5
     - The proof lane0_current holds because the deal starts at lane 0 in
       every window. With the deal running on, lane 0 is dealt an empty
       slot in some rounds, and the proof no longer applies.
     - low
     - Revision 3 and the derivative run the other proofs only; lane 0's
       current_present now changes the seeds when it is wrong.
     - proofs of run R36, mutants of run R36
   * - RV-6
     - The five-lane block's die is locked at 5,650,000 um2 from the
       RTL-freeze estimate of 3.449 mm2 placed at 62%. Revision 3's routed
       cells and macros take 3.578 mm2, so the block fills 64.3% of that
       core, over the room limit of 63.5%.
     - medium
     - The locked outline stays, at the placed area of the estimate, and
       revision 3's room limit is 65%. The 2.3 points over the 62% target
       stay open.
     - floorplan check of run R36
   * - RV-7
     - The new reset synchronizers in hclk have no crossing entry, so the
       sign-off's crossings check would fail on them.
     - low
     - Both configurations list the core reset's synchronizer in hclk and
       the synchronizer that both resets clear.
     - crossings of run R36
   * - RV-8
     - Events of the reference statistics whose doublets sit on half the
       inner hits, eight on each, take up to 6,746 cycles at five lanes and
       5,628 at six on revision 3's RTL. A lane whose FIFO is full stops
       the broadcast to every lane; the doublets of one such inner hit, about
       48 read cycles of work, reach its lane within a round of 32 cycles,
       and the next round can deal the same lane another.
     - high
     - Revision 4: a doublet leaving S4 goes into the next lane's FIFO when
       that lane holds fewer doublets and has room, the FIFO holds 14
       entries (16 at seven and eight lanes), and only the FIFO tag travels
       with a layer-3 read, which also takes the 4 x 78-bit context delay
       line out of every lane (plan, sections 2.4, 5.2 and 20). The
       half-track case joins the workload run.
     - workload run of run R37, ``make rev4_lanes``, ``make rev4_bench_bad``
   * - RV-9
     - In the ECO round, a hold buffer that the domain rule moved into the
       first seeder row kept VDD_AON on its rail pin until the supplies were
       joined after routing, so the router counted shorts between VDD_AON
       and VDD_SEED and the route check failed.
     - low
     - The ECO joins the supplies before its detailed route as well as after
       it (``flow/eco.tcl``).
     - route check of run R37
   * - RV-10
     - Events of the reference statistics whose doublets sit on a quarter of
       the inner hits, sixteen on each, take up to 6,736 cycles at five
       lanes and 5,997 at six on revision 4's RTL. A doublet moves to the
       next lane only as it leaves S4, and never once it is in a FIFO, so
       while a full FIFO stops the broadcast nothing is handed on, even
       where other lanes are empty.
     - high
     - Revision 5: a lane that holds two doublets more than the next passes
       it the doublet at its FIFO's tail, under the same room rule, and can
       take one from the lane before in the same cycle, so doublets move on
       round the ring while the broadcast runs or stands (plan, sections
       2.4, 5.2 and 21). The quarter-track case joins the workload run.
     - workload run of run R38, ``make rev5_lanes``, ``make rev5_bench_bad``,
       ``make rev5_room_bad``
