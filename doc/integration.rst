..  ============================================================================
..  integration.rst : notes for placing the block in the chip
..  ============================================================================

==================================
Woodbridge-TRS integration notes
==================================

1 Block
=======

``woodbridge_trs`` is one hardened block of 3000.48 by 1878.66 um. Release
1.9 is revision 5 of the five-lane block, laid out in full from commit
453805c and signed off in run R38. Its ID register reads 0x5452_5302. All
303 signal pins are on Metal2 along the south edge. Signals inside use
Metal1 to Metal5, and TopMetal1 carries the block's power grid and supply
pins. TopMetal2 is free for the chip over the whole block.

The block has two supplies. VDD_AON feeds the always-on strip along the
south edge, which holds the ports, the AHB-Lite registers, the power
controller and the clamps. VDD_SEED feeds the seeder and its 16 SRAM macros
and may be removed by the board while the block is OFF. VSS is common. The
clamps between the two domains are inside the block and are enabled by its
own power controller, so the chip adds no isolation cell. Both domains hold
clusters of spare cells for later changes that alter only the metal and via
layers (section 10).

The figures in these notes are those of release 1.9 from run R38, on the
routed layout in ``build/rev5``, unless a sentence names another run.
Release 1.10, the six-lane derivative, is built from the same commit (run
R38). Releases 1.9 and 1.10 supersede releases 1.2 to 1.8, and section 11
lists what a chip that planned for an earlier release must change.

The sign-off figures of release 1.9 are below (run R38, verdict PASS).

====================================== ==========================
Figure                                 Release 1.9 (R38)
====================================== ==========================
Die (um)                               3000.48 x 1878.66
Core (um)                              2985.12 x 1863.54
Utilization of the core                65.0%
Placed cells, registers                130,111, 20,238
Setup at slow, func (ns)               +0.110
Setup at slow, off (ns)                +0.345
Setup at slow, shift (ns)              +20.242
Hold at fast, func (ns)                +0.103
Hold at fast, off (ns)                 +0.128
Hold at fast, shift (ns)               +0.103
Power at full occupancy, typical (mW)  85.51
Power of the workload run (mW)         not measured at R38
Clock latency, skew (ns)               3.44, 0.469
Port-register skew (ns)                0.242
Static drop, worst rail                0.33% (VSS)
Routing and DRC violations             0, 0
====================================== ==========================

The workload run plays the reference case and the six events of each of the
track, half-track and quarter-track cases on the routed layout, and its
power comes from a power run of its own. That power run was not made on
release 1.9's layout in run R38, because the whole sign-off left too little
time for it. Release 1.7's workload run, which had no quarter-track case,
drew 72.81 mW (run R37). Full occupancy is the power case of the sign-off
at the typical corner in func.

2 Pins
======

The pins are in the order of section 2.3 of the Woodbridge-TRS interface
specification, west to east, at a pitch of 7.68 um. Each is 0.2 by 2.0 um
on Metal2 and touches the south edge at y = 0. Buses run with their bit 0
to the west. The table below is generated from release 1.9's routed DEF.

.. include:: pins.rst

3 Supplies
==========

Each supply pin is a 6 by 10 um TopMetal1 shape on a grid strap. The chip
connects to them from TopMetal2. The current through each pin is below, at
the full-occupancy workload of the typical corner (85.51 mW) and at 1.25
times that power, from the static drop analysis of run R38 with every pin
an ideal source.

======== ========== ========== ========== ============= ==================
Net      Layer      x (um)     y (um)     Current (mA)  At 1.25 x (mA)
======== ========== ========== ========== ============= ==================
VDD_AON  TopMetal1  385.68     49.14      1.21          1.51
VDD_AON  TopMetal1  1111.44    49.14      1.27          1.59
VDD_AON  TopMetal1  1897.68    49.14      1.29          1.62
VDD_AON  TopMetal1  2623.44    49.14      0.70          0.88
VDD_SEED TopMetal1  506.64     659.80     10.27         12.84
VDD_SEED TopMetal1  1474.32    659.80     11.77         14.71
VDD_SEED TopMetal1  2502.48    659.80     10.20         12.75
VDD_SEED TopMetal1  506.64     1405.21    9.82          12.28
VDD_SEED TopMetal1  1474.32    1405.21    13.85         17.32
VDD_SEED TopMetal1  2502.48    1405.21    10.88         13.60
VSS      TopMetal1  536.88     659.80     11.31         14.14
VSS      TopMetal1  1504.56    659.80     12.42         15.52
VSS      TopMetal1  2532.72    659.80     10.18         12.72
VSS      TopMetal1  536.88     1405.21    11.11         13.88
VSS      TopMetal1  1504.56    1405.21    14.65         18.31
VSS      TopMetal1  2532.72    1405.21    11.59         14.49
======== ========== ========== ========== ============= ==================

Each pin's current is the sum over the grid segments that cross its
outline. The figures at 1.25 times are scaled, since the static analysis is
linear. The totals of each rail and the static drop with the block fed at
exactly these pins are below (run R38). The chip's own grid drop comes on
top. The sign-off limit is 1.6% on each rail.

======== ============= ============== ================= =================
Rail     Current (mA)  At 1.25 x (mA) Static drop       At 1.25 x
======== ============= ============== ================= =================
VDD_AON  4.47          5.59           0.13% (1.59 mV)   0.17% (1.99 mV)
VDD_SEED 66.78         83.48          0.31% (3.75 mV)   0.39% (4.69 mV)
VSS      71.26         89.07          0.33% (3.99 mV)   0.42% (4.99 mV)
======== ============= ============== ================= =================

Of the 85.51 mW, 5.37 mW are drawn on VDD_AON and 80.14 mW on VDD_SEED.

4 Clocks
========

clk_core (125 MHz) and hclk (50 MHz) enter at the south edge. clk_core feeds
the strip's registers and, through the seed clock gate, every register and
macro of the seeder. hclk stays in the strip. The two clocks are
asynchronous and every signal between them passes a synchronizer or a
four-phase handshake, so the chip need hold no skew or phase between the
clk_core and hclk pins.

The clock arrival at the port budgets' reference register in each mode and
corner is below, from the timing output of run R38 for the reference pin of
each mode's and corner's constraints. The sign-off command takes as
reference the port register nearest the mean arrival of the port registers,
and the port budgets count from it, so the chip balances its own registers
at the block's ports against these arrivals.

====== ========= ========== ============= ==========
Mode   Clock     Slow (ns)  Typical (ns)  Fast (ns)
====== ========= ========== ============= ==========
func   clk_core  3.401      2.106         1.375
func   hclk      0.819      0.511         0.334
off    clk_core  3.445      2.121         1.406
off    hclk      0.819      0.511         0.334
shift  clk_core  3.401      2.106         1.375
shift  hclk      0.819      0.511         0.334
====== ========= ========== ============= ==========

In off the seeder's port registers have no clock, so the reference is a
strip register, which lies 0.044 ns later at slow. The clk_core arrivals at
the port registers spread over 0.242 ns at slow in func (the sign-off's
port skew, limit 0.5 ns).

The project's clock check on the routed netlist with the extracted slow
parasitics gives the insertion delay over every clock pin of the block,
listed below (run R38).

========= ======= ================ ========= ========= ========= ==========
Clock     Sinks   Macro pins       Min (ns)  Mean (ns) Max (ns)  Skew (ns)
========= ======= ================ ========= ========= ========= ==========
clk_core  19,916  32               3.300     3.567     3.785     0.485
hclk      354     0                0.835     0.864     0.878     0.043
========= ======= ================ ========= ========= ========= ==========

The clk_core tree holds 5,862 buffers and inverters and 217 clock gates,
and the macros' clock pins are clocked up to 0.120 ns ahead of their read
registers. The sign-off's own clock skew is 0.469 ns and its clock slew
78 ps.

5 Modes and port budgets
========================

The constraints hold three modes, which the timing models and the
standalone constraints follow.

====== ============================================= ===================================
Mode   Held constant                                 Timed
====== ============================================= ===================================
func   scan_en and scan_mode low                     both clocks, every port budget
off    as func, and the seeder held off by the       the strip alone
       power controller (clamps set, seed reset,
       seed clock gate closed)
shift  scan_en and scan_mode high                    both clocks at 50 ns, every port
                                                     at 20 ns each way
====== ============================================= ===================================

The port budgets are the delays outside the block, counted from the
arrivals of section 4, and are listed below. The minimum delay outside is
0 ns in every case. Inputs are driven by an sg13g2_buf_4 and every output
drives 20 fF.

================= ========= ============= ============= ============
Ports             Clock     func, off     func, off     shift
                            input (ns)    output (ns)   each (ns)
================= ========= ============= ============= ============
hit\_             clk_core  4.0           4.0           20.0
win\_             clk_core  4.4           4.4           20.0
seed\_            clk_core  3.2           3.2           20.0
ahb\_             hclk      9.0           9.0           20.0
chains 0 to 16    clk_core  3.2           3.2           20.0
chain 17          hclk      8.0           8.0           20.0
scan_en           both      3.2                         20.0
scan_mode         both      3.2                         20.0
================= ========= ============= ============= ============

rst_core_n and hresetn have no budget. Each is asynchronous and bounded
inside the block to one clk_core period from the pin to its synchronizers.

6 Power sequence
================

VDD_AON must be up whenever the chip runs. VDD_SEED is removed by the board
only while the block is OFF (STATUS [2:0] = 2), and restored before the
power-up command. The sequence is as follows:

#. The power-down command (COMMAND [0]) closes both input ports at the stop
   event, drains the seeder until the stop event's trailer has left on
   seed_data, then sets the clamps, asserts the seed reset, stops the seed
   clock and enters OFF.
#. The board removes VDD_SEED. Every seeder output is clamped in the strip,
   and seed_valid, hit_ready and win_ready stay low.
#. The board restores VDD_SEED and waits until it is stable.
#. The power-up command (COMMAND [2]) starts the seed clock, holds the seed
   reset for 16 clk_core cycles (RESTARTING), releases the clamps and enters
   ON. The seeder then reloads its configuration, and hit_ready and win_ready
   stay low until it holds the reloaded set (APPLY [1] reads 1).

A forced power down (COMMAND [1]) reaches OFF at once and loses the events
in flight. Sections 6.2 to 6.4 of the Woodbridge-TRS interface
specification give the rules at the ports.

The project's seeder-off check of the routed netlist (run R38) powers the
block down to OFF (reached at 583.3 ns, STATUS 0x0000_0002), forces all 106
seeder outputs unknown and runs 600 clk_core cycles of traffic on the ports
and the bus. No unknown reached an always-on register or an output.

7 Resets
========

Both resets are asynchronous, active low and released through
synchronizers in the block. Their minimum lengths and effects are below.

=========== ================= ======================================================
Reset       Minimum length    Effect
=========== ================= ======================================================
rst_core_n  4 clk_core cycles clears the clk_core logic of the strip (port stages,
                              event counts, power control, status channel) and the
                              seeder, which then restarts and requests its
                              configuration. The registers and the staging set
                              are kept, and the staging set is sent again.
                              STATUS and EVENTS read zero until the first
                              snapshot after the reset.
hresetn     4 hclk cycles     clears the registers and the staging set and ends
                              any apply, command or clear handshake. The bus
                              master then waits two hclk cycles. The snapshots
                              behind STATUS, EVENTS and APPLY [1], the
                              configuration word, the clk_core logic and the
                              seeder's configuration are kept, and events in
                              flight continue.
=========== ================= ======================================================

The configuration word carries the staging set to the seeder. It is loaded
only as an apply or reload request rises and is cleared only while both
resets are asserted, so an apply that hresetn ends leaves the seeder with
either the set that it held or the applied set, never the register reset
values. The status channel runs through hresetn, and the first read after
it shows a snapshot at most 16 hclk cycles old. Sections 7.1 and 11.3 of
the Woodbridge-TRS interface specification give the effect of each reset,
and section 19.2 of the Woodbridge-TRS implementation plan the reset of
each register channel.

After rst_core_n the hit and window sources must restart together at the
start of an event (section 7 of the interface specification).

The project's four-state reset check of the routed netlist (run R38) holds
both resets for 4 cycles with the inputs idle. No control output is unknown
in the 600 clk_core cycles that follow, and hit_ready and win_ready rise at
312.0 ns of the run.

8 Test
======

The block has 18 scan chains of sg13g2 scan flops, each within one clock
and one power domain. They are listed below, with the lengths of run R38.

========== =========== ========= ========= ================================
Chains     Flops each  Clock     Domain    Ports
========== =========== ========= ========= ================================
0 to 6     1,213       clk_core  VDD_SEED  scan_in[6:0], scan_out[6:0]
7 and 8    1,214       clk_core  VDD_SEED  scan_in[8:7], scan_out[8:7]
9 and 10   1,213       clk_core  VDD_SEED  scan_in[10:9], scan_out[10:9]
11         1,214       clk_core  VDD_SEED  scan_in[11], scan_out[11]
12 to 14   1,213       clk_core  VDD_SEED  scan_in[14:12], scan_out[14:12]
15         1,214       clk_core  VDD_SEED  scan_in[15], scan_out[15]
16         472         clk_core  VDD_AON   scan_in[16], scan_out[16]
17         354         hclk      VDD_AON   scan_in[17], scan_out[17]
========== =========== ========= ========= ================================

scan_mode is held high for the whole test. It opens the clamps and the seed
clock gate and makes the synchronized resets and the seed reset follow the
reset pins, so that no flop in a chain can reset or clamp a chain. scan_en
selects shift when high and capture when low. The chains shift at up to
20 MHz on both clocks (the shift mode's 50 ns period), and scan_out is low
while scan_mode is low. VDD_SEED must be on during scan test. The 219 spare
flops of section 10 are on no chain.

Of the chained flops, 4,428 are cleared by rst_core_n and 204 by hresetn.
Another 85, the configuration word among them, are cleared only while both
reset pins are low, and 15,521 have no reset (run R38). The project's scan
check of the routed netlist passes (run R38). It shifts every chain through
its own length, in 1,876 shift cycles of 50 ns with the resets asserted in
14 of them.

The memory BIST is started by COMMAND [4] in ON. It closes both input
ports, waits until every accepted event has sent its trailer, and runs
March C- on all 16 macros at once, in about 10 x 512 + 64 clk_core cycles.
STATUS [5] reads 1 while it runs, then STATUS [6] (done) and [7] (pass)
read 1 and STATUS [31:16] holds one fail bit per macro. The ports then open
again. Section 9 of the interface specification gives the bit of each
macro. On the routed netlist the project's BIST check reads STATUS
0x0000_00C0 after 5,150 clk_core cycles, with every macro passing (run
R38).

9 Views
=======

``make rev5_handoff`` writes the views below into ``build/rev5/handoff/``
from the routed design and then reads each of them back in a session that
did not write it. The figures in this section are from that read-back on
the build of run R38, and the sign-off figures are from the same run.

============================================== ===============================================
File                                           Content
============================================== ===============================================
woodbridge_trs.lef                             abstract, pins and obstructions by layer
woodbridge_trs_MODE_CORNER.lib                 timing model for func, off and shift at slow,
                                               typ and fast (nine files)
woodbridge_trs_MODE.sdc                        standalone constraints of func, off and shift
woodbridge_trs.gds                             layout with the cells and macros merged
woodbridge_trs.v                               routed netlist, fill cells left out
woodbridge_trs.def                             routed design
woodbridge_trs.spef, .slow.spef, .fast.spef    parasitics, with capacitance scaled by 1.12 at
                                               slow and 0.88 at fast
woodbridge_trs.sdc, woodbridge_trs.upf         constraints of the three modes as committed,
                                               power intent
woodbridge_trs_spares.tsv                      spare cells (section 10), one a line by
                                               instance, with cluster, domain, rail, place
                                               and cell
woodbridge_trs_spares_summary.txt              clusters, spare cells and reach in each domain,
                                               and the number of each cell
============================================== ===============================================

The committed constraints need the sign-off helper and choose their mode by
``SIGNOFF_MODE``, so the chip should read the standalone files instead.

9.1 Standalone constraints
--------------------------

Each mode's file is written by the timer from the routed layout once that
mode's constraints are read with all three corners loaded. It holds the
clocks (propagated), their uncertainty, the case analysis, the derates, the
driving cell (without its library, so that it serves at every corner), the
loads, every port budget and every exception, with all numbers resolved. A
port budget keeps its ``-reference_pin``, the register whose clock arrival
lies nearest the mean at the slow, typical and fast corners, so the same
file holds at each corner. Each exception and case analysis carries the
reason given in the committed constraints as a comment above it. The files
source nothing and read no environment variable.

Each file was read back by OpenSTA in a fresh process with the hand-off
netlist, the slow libraries and the slow parasitics. The results are below
(run R38).

====== ======== ============= ========== ============= ============ ========== ========
Mode   Period   Unconstrained Held by    Worst setup   Sign-off     Difference Limit
       (ns)     endpoints     the mode   read (ns)     (ns)         (ns)       (ns)
====== ======== ============= ========== ============= ============ ========== ========
func   8.0      0             0          +0.081        +0.110       0.029      0.160
off    8.0      0             39,878     +0.309        +0.345       0.036      0.160
shift  50.0     0             0          +20.186       +20.242      0.056      1.000
====== ======== ============= ========== ============= ============ ========== ========

The limit is 2% of the clk_core period. The read-back differs from sign-off
in every mode because the sign-off command extracts the parasitics again
with its own rules. In off, the endpoints held by the mode lie on seeder
registers whose clock the closed seed clock gate holds. The 219 spare
flops, whose clock pins are tied low, are counted apart as unclocked in
every mode, and the read-back fails on any other unclocked register.
hresetn and rst_core_n have no input delay in any mode and are timed by
their set_max_delay bound alone.

9.2 Abstract
------------

The abstract is written by OpenROAD's abstract writer with
``-bloat_occupied_layers``, which blocks every layer in use over the whole
die. On TopMetal1 that would also cover the 16 supply taps, so the hand-off
step replaces the TopMetal1 obstruction by the grid's own shapes, cut
around the taps. The abstract is checked against the routed DEF on the
points below, and all 14 pass (run R38).

=================== ====================================================================
Point               Requirement
=================== ====================================================================
size                3000.48 by 1878.66 um, the die of the DEF
supply pins         VDD_AON and VDD_SEED with USE POWER, VSS with USE GROUND
taps                one TopMetal1 shape at each tap of the DEF, at its coordinates
                    (4 VDD_AON, 6 VDD_SEED, 6 VSS), and no other shape
signal pins         the 303 pins of the DEF with the same Metal2 shapes
south edge          every signal pin touches the south edge
pin order           west to east as in section 2.3 of the interface specification
Metal1 to Metal5    blocked over the whole die, one rectangle each
TopMetal1           blocked over every grid shape of the DEF, nowhere else, and not
                    over a tap (263 rectangles over 247 grid shapes)
TopMetal2           not named anywhere in the abstract
=================== ====================================================================

Release 1.9 is a new layout, so the antenna properties of its pins follow
its own wiring, and the chip must run its antenna check with release 1.9's
abstract.

9.3 Timing models
-----------------

The models are written by the router's timer, one session a corner, from
the constraints without their driving cell, and with each input of a gate
timed alone, as the sign-off's timer (OpenSTA) times the block. The writer
puts the derates into the setup and hold arcs but leaves them out of the
clock-to-output and clock tree delays, so the hand-off step scales those
delays by the constraints' factors, 1.05 on the late tables and 0.95 on the
early ones. Every arc of a model therefore carries the block's derates, and
a chip that derates its own cells must set the derate of the block's
instance to 1.0, or the block is derated twice. The models must also be
read with propagated clocks, since with ideal clocks the timer takes the
block's internal clock latency off its clock-to-output arcs. The bounds of
the constraints on the synchronizer inputs act only on paths between
registers inside the block, which a model does not hold, so they change no
arc.

Each model is compared with the block (netlist and the corner's parasitics
of the hand-off) at slow, typical and fast, in two OpenSTA processes with
the same context. Both sides take the clocks of the standalone constraints,
propagated and without uncertainty, an input delay of 0 to its clock on
every input and an output delay of 0 on every output. The block keeps the
mode's case analysis, exceptions and derates. Setup and hold are required at
the port against the clock edge at the clock port, and clock to output
counts from that edge, each the worst of its port group. Each comparison is
made in the two contexts below.

======= ==================================================================
Context Inputs and outputs
======= ==================================================================
start   transition 0 at every input and clock pin, and no load beyond the
        output pins, where every table of the model begins
drive   the sg13g2_buf_4 of the constraints on every input and clock pin,
        and 20 fF on every output
======= ==================================================================

At the start every value read from the model is a table entry, so
interpolation adds no error. The limit there is 0.1 ps of rounding plus
0.5% of the delay behind the value, a tenth of the 5% derate, for the
difference between the delay calculation of the timer that wrote the model
and that of OpenSTA on the same parasitics. The delay behind a
clock-to-output or latency value is the value itself, and behind setup and
hold it is the clock's latest latency, since those are differences of it.

In the drive context the driving cells carry the constraints' derates on
both sides, and the model's instance has a derate of 1.0, as a chip sets
it. The model holds the wiring between each port and the block's first
cells in the capacitance of its pin and inside its tables, which the timer
treats differently from a driving cell on the same wiring. The limit there
is the same 0.1 ps and 0.5%, plus the change of the model's own table
between its start and the entry read, since the wiring can move a value by
no more than the whole effect that the table gives it.

With release 1.9's models all 456 comparisons pass (run R38). The largest
difference is 9.5 ps at the table start (the AHB clock to output, late, at
slow in shift) and 15.9 ps at the drive and load (the scan setup on
clk_core at slow in func and shift). The comparison nearest its limit used
51% of it at the start (the AHB setup at slow in every mode, 2.0 of
3.9 ps), and 68% in the drive context (the scan setup on clk_core at fast
in func and shift, 9.0 of 13.3 ps).

The full comparison for func at slow is below.

====== ========= ======================= ========= ========= =========== ==========
Group  Clock     Quantity                Block     Model     Difference  Limit
                                         (ns)      (ns)      (ps)        (ps)
====== ========= ======================= ========= ========= =========== ==========
hit\_  clk_core  setup                   -0.4523   -0.4500   2.3         18.6
hit\_  clk_core  hold                    2.5854    2.5855    0.1         18.6
hit\_  clk_core  clock to output, late   4.5584    4.5628    4.4         22.9
hit\_  clk_core  clock to output, early  4.0776    4.0778    0.2         20.5
win\_  clk_core  setup                   -0.5480   -0.5478   0.2         18.6
win\_  clk_core  hold                    2.5802    2.5810    0.8         18.6
win\_  clk_core  clock to output, late   4.5289    4.5340    5.1         22.7
win\_  clk_core  clock to output, early  4.0583    4.0589    0.6         20.4
seed\_ clk_core  setup                   -0.2031   -0.2035   -0.4        18.6
seed\_ clk_core  hold                    2.6510    2.6515    0.5         18.6
seed\_ clk_core  clock to output, late   5.0003    5.0022    1.9         25.1
seed\_ clk_core  clock to output, early  4.0311    4.0319    0.8         20.3
ahb\_  hclk      setup                   5.0981    5.1001    2.0         3.9
ahb\_  hclk      hold                    0.0688    0.0686    -0.2        3.9
ahb\_  hclk      clock to output, late   8.9569    8.9663    9.4         44.9
ahb\_  hclk      clock to output, early  1.5574    1.5573    -0.1        7.9
scan\_ clk_core  setup                   -0.4731   -0.4738   -0.7        18.6
scan\_ clk_core  hold                    2.5611    2.5612    0.1         18.6
scan\_ hclk      setup                   0.0394    0.0401    0.7         3.9
scan\_ hclk      hold                    0.1863    0.1858    -0.5        3.9
clock  clk_core  latency, least          2.9103    2.9101    -0.2        14.7
clock  clk_core  latency, most           3.7015    3.7015    0.0         18.6
clock  hclk      latency, least          0.6400    0.6398    -0.2        3.3
clock  hclk      latency, most           0.7504    0.7499    -0.5        3.9
====== ========= ======================= ========= ========= =========== ==========

The same comparison at the constraints' drive and load is below.

====== ========= ======================= ========= ========= =========== ==========
Group  Clock     Quantity                Block     Model     Difference  Limit
                                         (ns)      (ns)      (ps)        (ps)
====== ========= ======================= ========= ========= =========== ==========
hit\_  clk_core  setup                   -0.4880   -0.4885   -0.5        34.7
hit\_  clk_core  hold                    2.6396    2.6429    3.3         46.4
hit\_  clk_core  clock to output, late   4.7376    4.7428    5.2         161.4
hit\_  clk_core  clock to output, early  4.2289    4.2290    0.1         134.1
win\_  clk_core  setup                   -0.5904   -0.5935   -3.1        37.6
win\_  clk_core  hold                    2.6315    2.6355    4.0         45.3
win\_  clk_core  clock to output, late   4.7095    4.7145    5.0         161.7
win\_  clk_core  clock to output, early  4.2105    4.2116    1.1         135.6
seed\_ clk_core  setup                   -0.2276   -0.2301   -2.5        30.5
seed\_ clk_core  hold                    2.6964    2.6995    3.1         43.0
seed\_ clk_core  clock to output, late   5.1871    5.1926    5.5         174.0
seed\_ clk_core  clock to output, early  4.1843    4.1875    3.2         138.3
ahb\_  hclk      setup                   5.0318    5.0270    -4.8        32.5
ahb\_  hclk      hold                    0.1595    0.1673    7.8         46.6
ahb\_  hclk      clock to output, late   9.1809    9.1913    10.4        197.3
ahb\_  hclk      clock to output, early  1.7484    1.7562    7.8         141.0
scan\_ clk_core  setup                   -0.3523   -0.3364   15.9        55.6
scan\_ clk_core  hold                    2.6136    2.6169    3.3         44.9
scan\_ hclk      setup                   -0.0361   -0.0436   -7.5        36.5
scan\_ hclk      hold                    0.2843    0.2926    8.3         49.5
clock  clk_core  latency, least          2.9860    2.9895    3.5         56.1
clock  clk_core  latency, most           3.7852    3.7894    4.2         64.5
clock  hclk      latency, least          0.7554    0.7637    8.3         61.1
clock  hclk      latency, most           0.8780    0.8868    8.8         67.7
====== ========= ======================= ========= ========= =========== ==========

scan_out is held low in func and off, so it has no clock-to-output arc
there. The largest difference of each kind in every mode, corner and
context is below, out of 456 comparisons, all of which pass (run R38).

====== ======= ======= ========== ========== ================= ==========
Mode   Corner  Context Setup (ps) Hold (ps)  Clock to output   Latency
                                             (ps)              (ps)
====== ======= ======= ========== ========== ================= ==========
func   slow    start   2.3        0.8        9.4               0.5
func   slow    drive   15.9       8.3        10.4              8.8
func   typical start   3.1        0.1        6.6               0.3
func   typical drive   9.6        7.5        11.5              7.8
func   fast    start   2.0        0.2        3.3               0.5
func   fast    drive   9.0        6.8        7.2               7.1
off    slow    start   2.3        0.8        9.4               0.5
off    slow    drive   7.5        8.3        10.4              8.8
off    typical start   3.1        0.1        6.6               0.1
off    typical drive   6.8        7.5        11.5              7.8
off    fast    start   2.0        0.2        3.3               0.1
off    fast    drive   6.2        6.8        7.2               7.1
shift  slow    start   2.3        0.8        9.5               0.5
shift  slow    drive   15.9       8.3        10.4              8.8
shift  typical start   3.2        0.1        6.7               0.3
shift  typical drive   9.6        7.5        11.4              7.8
shift  fast    start   1.9        0.2        3.3               0.5
shift  fast    drive   9.0        6.8        7.3               7.1
====== ======= ======= ========== ========== ================= ==========

9.4 Read-back sessions
----------------------

Each view was read back by the session below, none of which wrote it.

=============================== =================================================================
View                            Read back by
=============================== =================================================================
woodbridge_trs_MODE.sdc         OpenSTA (``sta``), one new process a mode, with woodbridge_trs.v,
                                woodbridge_trs.slow.spef and the slow cell and SRAM libraries
woodbridge_trs.lef              a Python reader of the LEF and woodbridge_trs.def, with the pin
                                order of the interface specification
woodbridge_trs_MODE_CORNER.lib  OpenSTA (``sta``), one new process a model and context in a
                                wrapper of one instance, with the corner's cell library for the
                                driving cell, against one a mode, corner and context for the
                                block from woodbridge_trs.v and the corner's parasitics
woodbridge_trs.upf              OpenROAD (``check_upf``) on the hand-off netlist, and a
                                recorder of the file's commands
=============================== =================================================================

9.5 Power intent
----------------

The power intent (``woodbridge_trs.upf``) describes the domains AON (the
top) and SEED (``u_seed``), the supplies VDD_AON, VDD_SEED and VSS with
VDD_SEED's off state and the two power states, and the clamp strategies:
AND2 cells clamping low and OR2 cells clamping high, enabled by iso_en and
placed in the parent domain on VDD_AON. The RTL already holds every clamp,
so no isolation cell is to be inserted. UPF has no command for a reset, so
the seed reset and its order against the clamps are stated in a comment.

OpenROAD's reader takes the domains and the isolation strategies, which are
written out again and compared. It does not read the supply network, the
port states, the power state table, the strategies' updates or
``use_interface_cell``, so the whole file is also read by a recorder of its
commands, which checks those. The netlist has no net named iso_en, since
synthesis splits that signal into inverter branches, so the check counts
the clamps instead. In run R38 it passes with 2 domains, 2 isolation
strategies and 31 commands, 104 AND2 and 2 OR2 clamps, and apart from them
the 18 AND2 and 9 OR2 spare clamps of the strip clusters (section 10).

The project's clamp check of the routed netlist (run R38) finds each of the
106 seeder outputs behind exactly one clamp, every clamp enabled by the
iso_en register and scan_mode alone, and the 27 spare clamps idle. No
simulator or implementation tool of the project reads the whole UPF (run
R27).

10 Spare cells
==============

The block carries 105 clusters of spare cells, from which a later change of
function can be made in the metal and via layers alone. Section 16 of the
Woodbridge-TRS implementation plan derives their mix, count and spacing.
Each cluster is one row of cells in its own domain, fixed in place, and no
repair, buffer, scan chain or clock tree of the block uses a spare. The
clusters of each domain are below, from the spare table of run R38.

========= ========= ========= ============ ================ ===============
Domain    Rail      Clusters  Spare cells  Standard cells   Reach (um)
========= ========= ========= ============ ================ ===============
Seeder    VDD_SEED  96        2,112        122,585          192.5
Strip     VDD_AON   9         234          5,180            153.9
========= ========= ========= ============ ================ ===============

The reach is the largest Manhattan distance from a standard cell of the
domain to the row of its nearest cluster, and every standard cell of the
domain lies within it. The plan's limit is 250 um. The seeder's clusters
stand on a grid over its rows, moved off the macros where a grid point
falls on one, and the strip's stand along the strip.

The cells of one cluster are below, with the count of each cell over the
block from the spare table. A strip cluster holds the clamps for a new
crossing from the seeder, a third flop and a second clock-leaf buffer, and
has no sg13g2_buf_4 or sg13g2_xnor2_1.

======================== ================ =============== ===============
Cell                     Seeder cluster   Strip cluster   Block (R38)
======================== ================ =============== ===============
sg13g2_inv_1             2                2               210
sg13g2_buf_2             1                2               114
sg13g2_buf_4             1                0               96
sg13g2_nand2_1           2                2               210
sg13g2_nor2_1            2                2               210
sg13g2_a21o_1            1                1               105
sg13g2_a21oi_1           1                1               105
sg13g2_o21ai_1           1                1               105
sg13g2_xor2_1            1                1               105
sg13g2_xnor2_1           1                0               96
sg13g2_mux2_1            1                1               105
sg13g2_and2_1 (clamp)    0                2               18
sg13g2_or2_1 (clamp)     0                1               9
sg13g2_sdfrbpq_1         2                3               219
sg13g2_tielo             6                7               639
Total                    22               26              2,346
======================== ================ =============== ===============

Every input of a spare is tied low by an sg13g2_tielo of its cluster, and
no output is read. A spare flop therefore has its clock and scan enable low
and its reset asserted, and holds 0 from power-up. The seeder's spares lose
their supply with the rest of the seeder, and since nothing reads them no
unknown reaches the strip. The strip's spares stay powered and constant.
The spares' stuck-at faults cannot be tested, so a chip that counts the
block's faults holds them apart.

Seeder clusters are named sNN and strip clusters aNN. A spare is named
spare_<cluster>_<cell>_<n>, with the kit's cell name less its sg13g2\_
prefix (spare_s00_nand2_1_1). The strip's clamps are named
spare_iso_lo_<cluster>_<n> (AND2) and spare_iso_hi_<cluster>_<n> (OR2),
which the clamp naming of the layout includes. The hand-off holds the spare
table (woodbridge_trs_spares.tsv), with one line a spare giving its
cluster, domain, rail, the lower left corner of the cell in die
coordinates (x_um, y_um), its cell and its instance, and the summary beside
it (woodbridge_trs_spares_summary.txt). The table is written from the
routed design, which is checked against the placement stage's table for
the place, cell, tied inputs, unread outputs, rail and domain of every
spare.

The routed design keeps a hold margin for a later change. The layout flow
repairs hold at the fast corner on the routed and extracted design to a
margin of 0.08 ns in the router's timer, and the routed design holds 971
hold cells (run R38). The sign-off's worst hold slack at the fast corner is
+0.103 ns in func and shift and +0.128 ns in off.

A later change that alters only the metal and via layers must follow the
rules of section 16 of the Woodbridge-TRS implementation plan, which are
these:

- Each spare taken into use is removed from the spare table and given a
  functional name, since the checks leave out every cell of the table by
  name. Its inputs are disconnected from their tie net, and a tie cell left
  without a load stays in place.
- Each used flop is stitched into a scan chain of its clock and domain,
  with scan enable on SCE and the previous flop's output on SCD, and a
  first synchronizer stage takes the synchronizer naming. A used flop takes
  the reset of its clock and unit (seed_rst_n in the seeder, core_rst_n or
  bus_rst_n in the strip).
- A new crossing from the seeder passes a spare clamp of the strip, whose
  other input is the inverted isolation enable for an AND2 or the
  isolation enable for an OR2, as for the other clamps. The new clamp is
  named in the power intent's clamp strategy and in the clamp arcs that
  the off constraints disable, and its signal is added to the clamp table
  of section 9.2 of the Woodbridge-TRS implementation plan.
- A new clock leaf is driven from the clock branch of the register that the
  new stage follows, at the output of that branch's clock gate or at an
  inner net of the branch with a free load, never from a leaf of another
  gate. Its hold is checked against the 0.08 ns margin.
- That the change altered the metal alone is shown by comparing each
  instance's cell, orientation and place, and the base layers of the
  layout, with release 1.9's routed design.

11 Earlier releases
===================

Releases 1.2 (commit 503fae0, run R27), 1.3 (revision 2, commit 63e21d1,
run R30), 1.4 (the six-lane derivative on revision 2, commit 99ce9ae, run
R33), 1.5 (revision 3, commit 8333941, run R36), 1.6 (the six-lane
derivative on revision 3, same commit and run), 1.7 (revision 4, commit
e1eaa8f, run R37) and 1.8 (the six-lane derivative on revision 4, same
commit and run) are superseded by releases 1.9 and 1.10. Their figures
stand in the Woodbridge-TRS release notes (sections 3 to 7) and in the
records of their runs, and they are not repeated here. Section 11.1 of the
Woodbridge-TRS interface specification lists what revision 4 does
differently at the ports and registers, and sections 11.2 and 11.3 what
revisions 3 and 2 do.

Revision 5 changes only the doublet lanes (Woodbridge-TRS interface
specification, section 11.1). A lane that holds two doublets more than the
next lane passes it the doublet at the tail of its doublet FIFO, and the
layout flow now also keeps the pins' buffers from repair. Release 1.9 keeps
the outline, pins, taps, ports, timing budgets, register map, ID register,
supplies, domains, clamps, modes and power sequence of release 1.7, and a
chip that planned for release 1.7 keeps its floorplan and connections. It
takes a new mask set for the block and every view of section 9, sizes each
tap's connection again from the table of section 3, balances its port
registers against the arrivals of section 4 and runs its antenna check with
the new abstract. The figures that change for such a chip are below.

======================== ============================== ==============================
Item                     Release 1.7 (R37)              Release 1.9 (R38)
======================== ============================== ==============================
Largest tap current (mA) 15.55                          14.65
Rail totals, VDD_AON,    4.81, 66.84, 71.64             4.47, 66.78, 71.26
VDD_SEED, VSS (mA)
Clock arrival, func,     3.284                          3.401
clk_core at slow (ns)
Power at full occupancy  85.97                          85.51
(mW)
======================== ============================== ==============================

Releases 1.5, 1.7 and 1.9 are full layouts, not changes of release 1.2's
metal and via layers, so revision 2's metal-only edit and its mask
comparison no longer apply. A chip that planned for release 1.2 or 1.3
takes a new mask set for the block and every view of section 9, and must
change the items below.

======================== ============================== ===============================
Item                     Releases 1.2 and 1.3           Release 1.9 (R38)
======================== ============================== ===============================
Die (um)                 2939.52 x 1840.86              3000.48 x 1878.66
Signal pins              303 on Metal2, 7.68 um pitch,  same order and pitch, each
                         clk_core at x 1469.76 um       30.72 um further east, clk_core
                                                        at x 1500.48 um
VDD_AON taps, x (um)     385.68, 1111.44, 1837.20,      385.68, 1111.44, 1897.68,
                         2562.96                        2623.44
VDD_SEED taps, x (um)    506.64, 1474.32, 2442.00       506.64, 1474.32, 2502.48
VSS taps, x (um)         536.88, 1504.56, 2472.24       536.88, 1504.56, 2532.72
VDD_SEED and VSS taps,   646.57, 1376.87                659.80, 1405.21
y (um)
Largest tap current (mA) 15.86 (R27)                    14.65
Rail totals, VDD_AON,    4.68, 70.69, 75.37 (R27)       4.47, 66.78, 71.26
VDD_SEED, VSS (mA)
Clock arrival, func,     3.019 (R27)                    3.401
clk_core at slow (ns)
======================== ============================== ===============================

The current is shared out differently among the taps of the new layout. The
VSS tap at the north-east carries 11.59 mA against 8.87 mA at release 1.2,
so the chip sizes each tap's connection again from the table of section 3.
The chip also balances its port registers against the arrivals of section
4, runs its antenna check with the new abstract and takes the reset
behaviour of section 7, in which hresetn no longer clears the status
snapshots or the configuration word. Release 1.9's ID register reads
0x5452_5302, as those of releases 1.3, 1.5 and 1.7 do, and revision 1
(releases 1.0 to 1.2) reads 0x5452_5301.

A chip that planned for release 1.4, 1.6 or 1.8 takes release 1.10, which
keeps the die of releases 1.6 and 1.8, 3168.48 by 1984.50 um, against
release 1.4's 3091.68 by 1939.14 um. From release 1.8 it keeps its
floorplan and connections and takes the same steps as from release 1.7,
with the tables of section 12.

12 Six-lane derivative
======================

The six-lane derivative (release 1.10) is a block of its own,
``woodbridge_trs`` with six doublet lanes and revision 5's function, for a
chip that runs at a higher event rate. Its ID register reads 0x5452_5361
(Woodbridge-TRS interface specification, section 11.6). It measures 3168.48
by 1984.50 um, and its 303 signal pins lie on Metal2 along the south edge
in the same order as the five-lane block's, at a pitch of 8.16 um with
clk_core at x 1584.48 um. The derivative's pin table, included at the end
of this section, gives every position. Its supplies, domains, clamps,
modes, scan chains and power sequence are those of sections 3 to 8, and the
figures below are from run R38 (commit 453805c), on the routed layout in
``build/six_lanes``. Release 1.10 passes every check of the sign-off
command (verdict PASS) and draws 100.77 mW at full occupancy against the
goal of 110 mW.

12.1 Supplies
-------------

The current through each supply pin at the full-occupancy workload of the
typical corner (100.77 mW) and at 1.25 times that power is below, from the
static drop analysis of run R38 with every pin an ideal source.

======== ========== ========== ========== ============= ==================
Net      Layer      x (um)     y (um)     Current (mA)  At 1.25 x (mA)
======== ========== ========== ========== ============= ==================
VDD_AON  TopMetal1  385.68     49.14      1.46          1.82
VDD_AON  TopMetal1  1171.92    49.14      1.31          1.63
VDD_AON  TopMetal1  1958.16    49.14      1.19          1.48
VDD_AON  TopMetal1  2744.40    49.14      0.99          1.24
VDD_SEED TopMetal1  506.64     696.85     10.29         12.87
VDD_SEED TopMetal1  1595.28    696.85     15.92         19.90
VDD_SEED TopMetal1  2623.44    696.85     14.05         17.56
VDD_SEED TopMetal1  506.64     1484.60    10.74         13.43
VDD_SEED TopMetal1  1595.28    1484.60    16.33         20.41
VDD_SEED TopMetal1  2623.44    1484.60    11.70         14.63
VSS      TopMetal1  536.88     696.85     11.73         14.66
VSS      TopMetal1  1625.52    696.85     18.02         22.52
VSS      TopMetal1  2653.68    696.85     13.77         17.21
VSS      TopMetal1  536.88     1484.60    11.81         14.76
VSS      TopMetal1  1625.52    1484.60    17.10         21.38
VSS      TopMetal1  2653.68    1484.60    11.55         14.44
======== ========== ========== ========== ============= ==================

The rails carry 4.94 mA (VDD_AON), 79.04 mA (VDD_SEED) and 83.98 mA (VSS)
in all. The static drop is 0.15% on VDD_AON, 0.38% on VDD_SEED and 0.37% on
VSS, 0.47% at 1.25 times.

12.2 Clocks
-----------

The clock arrival at the port budgets' reference register in each mode and
corner is below, from the timing output of run R38.

====== ========= ========== ============= ==========
Mode   Clock     Slow (ns)  Typical (ns)  Fast (ns)
====== ========= ========== ============= ==========
func   clk_core  3.377      2.096         1.365
func   hclk      0.901      0.563         0.377
off    clk_core  3.310      2.040         1.356
off    hclk      0.901      0.563         0.377
shift  clk_core  3.377      2.096         1.365
shift  hclk      0.901      0.563         0.377
====== ========= ========== ============= ==========

The clk_core arrivals at the port registers spread over 0.230 ns at slow
(the sign-off's port skew). Across every register and macro of the block,
clk_core arrives from 3.240 to 3.797 ns at slow (mean 3.538 ns) by the
project's clock check on the routed design, over 22,378 sinks.

12.3 Views and figures
----------------------

``make six_handoff`` writes the derivative's views into
``build/six_lanes/handoff`` and reads each back, as section 9 describes for
the five-lane block. They are the nine timing models (each written in a
session of its own), the abstract with both rails and their taps, the
standalone constraints of each mode, the UPF, netlist, parasitics, GDS and
the spare table (2,522 spares in 113 clusters). In run R38 the abstract's
14 points pass, the constraints of each mode time the block within their
limits (worst setup within 0.090 ns of the sign-off's), the power intent
reads back with clamps 104 and 2 and 18 and 9 idle spare clamps, and all
456 model comparisons pass, the largest difference 14.7 ps at the table
start and 19.8 ps at the drive and load.

The derivative's figures against release 1.9's are below.

====================================== ================== ==================
Figure                                 Release 1.9 (R38)  Release 1.10 (R38)
====================================== ================== ==================
Setup at slow, func (ns)               +0.110             +0.161
Setup at slow, off (ns)                +0.345             +0.457
Setup at slow, shift (ns)              +20.242            +21.477
Hold at fast, func (ns)                +0.103             +0.097
Hold at fast, off (ns)                 +0.128             +0.118
Hold at fast, shift (ns)               +0.103             +0.097
Power at full occupancy (mW)           85.51              100.77
Power of the workload run (mW)         not measured       not measured
Longest reference event (cycles)       5,174              3,901
Longest track-case event (cycles)      5,164              3,958
Longest half-track event (cycles)      5,233              4,090
Longest quarter-track event (cycles)   5,422              4,402
Clock latency, skew at sign-off (ns)   3.44, 0.469        3.38, 0.461
Port-register skew (ns)                0.242              0.230
Static drop, worst rail                0.33%              0.38%
Utilization of the core                65.0%              63.1%
Spare cells, clusters                  2,346, 105         2,522, 113
Scan chains 0 to 15 (flops each)       1,213 or 1,214     1,367 or 1,368
====================================== ================== ==================

The event times are measured on the RTL in the testbench's workload run
(run R38), against a bound of 6,240 cycles at five lanes and 5,200 at six.

12.4 Pin table
--------------

.. include:: pins_six_lanes.rst

13 Known limitations
====================

The limitations below stand at release 1.9, and at release 1.10 where an
item says so.

- Release 1.9 fills 65.0% of its core against the plan's target of 62%,
  because its die is locked at 3000.48 by 1878.66 um and revisions 3 and 5
  added logic (Woodbridge-TRS implementation plan, sections 19.4, 20.4 and
  21.4).
- The testbench asserts hresetn during an apply (test apply_reset), but no
  run asserts rst_core_n during one.
- The ID registers are the same in revisions 2 to 5 (0x5452_5302 at five
  lanes, 0x5452_5361 at six), so software cannot tell release 1.9 from
  release 1.7, 1.5 or 1.3, or release 1.10 from release 1.8, 1.6 or 1.4, by
  its ID.
- The first STATUS and EVENTS reads after rst_core_n show zero until the
  first snapshot after the reset.
- Two of the 30 mutants of the whole set survive in run R38 (93.3%, one
  more proved equivalent): ``next_event`` of the output stage without
  reset, and the ``bist_start`` arm of ``u_mbist.bist_hold`` never taken.
  Two of the 20 control mutants survive (90.0%, two more proved equivalent
  and one set aside): the merger's ``~trailer_due`` stuck at 1 in
  ``window_end``, and ``push`` stuck at 1 in one layer-3 write entry's gate
  enable. At a release, where the design's own testbench counts alone, the
  control set reaches 85.0%, so one more survives there. Three rest on the
  proofs ``bist_hold``, ``merger_trailer`` and ``l3_write_entry``, and
  ``next_event`` rests on reasoning without a proof, because the status
  snapshot now clears with rst_core_n (Woodbridge-TRS implementation plan,
  sections 14.3 and 19.6).
- The timing models, like the sign-off, time each input of a gate alone.
  The router's timer, which times inputs that carry one signal as switching
  together, read the hold of seed_ready up to 41 ps worse on release 1.1's
  layout (run R23). Which reading is nearer the silicon was not
  established.
- Clock insertion is 3.40 ns in func and 3.44 ns in off at slow at the
  sign-off's reference register
  (3.300 to 3.785 ns over every clk_core sink) against the plan's 2 ns.
  Skew and slew pass, and the chip balances against the arrivals of section
  4.
- The clock tree draws 3.21 uW for each clocked pin against the target of
  2.0 uW. Power is 85.51 mW at full occupancy (90.44 mW at release 1.2, run
  R27), and the workload run's power was not measured at R38 (72.81 mW at
  release 1.7, run R37).
- The sign-off of run R38 runs the kit's DRC without its extra rules and
  density, and finds no violation. Density is left to the chip, which adds
  the fill. The extra rules found no marker on revision 2's layout (run
  R30), and no run of them on the layout of release 1.5, 1.7, 1.9 or 1.10
  is recorded.
- The models hold the block's derates, so the chip must not derate the
  block's instance again (section 9.3).