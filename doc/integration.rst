..  ============================================================================
..  integration.rst : notes for placing the block in the chip
..  ============================================================================

==================================
Woodbridge-TRS integration notes
==================================

1 Block
=======

``woodbridge_trs`` is one hardened block of 2939.52 by 1840.86 um. All 303
signal pins are on Metal2 along the south edge. Signals inside use Metal1 to
Metal5, and TopMetal1 carries the block's power grid and supply pins.
TopMetal2 is free for the chip over the whole block.

The block has two supplies. VDD_AON feeds the always-on strip along the
south edge, which holds the ports, the AHB-Lite registers, the power
controller and the clamps. VDD_SEED feeds the seeder and its 16 SRAM macros
and may be removed by the board while the block is OFF. VSS is common. The
clamps between the two domains are inside the block and are enabled by its
own power controller, so the chip adds no isolation cell. Both domains hold
clusters of spare cells for later changes that alter only the metal and via
layers (section 10).

The figures in these notes are those of release 1.2 (commit 503fae0) and
come from the whole sign-off run R27, the release run, on the layout that
``make`` builds, unless a section names another run. Section 11 gives
revision 2 (release 1.3, commit 63e21d1, run R30), which changes the
metal and via layers alone, and section 12 the six-lane derivative
(release 1.4), a block of its own in its own outline. Release 1.1 (commit
c31f690, run R23) had the same die, pins and supply taps. Release 1.0
(commit 384e203, run R18) had a die of 3001.44 by 1878.66 um with the same
pins, taps and chains in the same order.

2 Pins
======

The pins are in the order of section 2.3 of the Woodbridge-TRS interface
specification, west to east, each 0.2 by 2.0 um on Metal2 and touching the
south edge at y = 0. Buses run with their bit 0 to the west.

.. include:: pins.rst

3 Supplies
==========

Each supply pin is a 6 by 10 um TopMetal1 shape on a grid strap. The chip
connects to them from TopMetal2. The current through each pin is below, at
the full-occupancy workload of the typical corner (90.44 mW) and at 1.25
times that power, from the static drop analysis of run R27 with every pin
an ideal source.

======== ========== ========== ========== ============= ==================
Net      Layer      x (um)     y (um)     Current (mA)  At 1.25 x (mA)
======== ========== ========== ========== ============= ==================
VDD_AON  TopMetal1  385.68     49.14      1.36          1.70
VDD_AON  TopMetal1  1111.44    49.14      1.11          1.39
VDD_AON  TopMetal1  1837.20    49.14      1.18          1.48
VDD_AON  TopMetal1  2562.96    49.14      1.03          1.28
VDD_SEED TopMetal1  506.64     646.57     11.14         13.93
VDD_SEED TopMetal1  1474.32    646.57     12.47         15.59
VDD_SEED TopMetal1  2442.00    646.57     8.91          11.14
VDD_SEED TopMetal1  506.64     1376.87    13.72         17.15
VDD_SEED TopMetal1  1474.32    1376.87    15.46         19.33
VDD_SEED TopMetal1  2442.00    1376.87    8.97          11.21
VSS      TopMetal1  536.88     646.57     11.81         14.76
VSS      TopMetal1  1504.56    646.57     14.82         18.52
VSS      TopMetal1  2472.24    646.57     8.84          11.06
VSS      TopMetal1  536.88     1376.87    15.17         18.96
VSS      TopMetal1  1504.56    1376.87    15.86         19.83
VSS      TopMetal1  2472.24    1376.87    8.87          11.09
======== ========== ========== ========== ============= ==================

The rails carry 4.68 mA (VDD_AON), 70.69 mA (VDD_SEED) and 75.37 mA (VSS)
in all, against 4.63, 70.40 and 75.02 mA at release 1.1. Each pin's
current is the sum over the grid segments that cross its outline (``make
tap_currents``), and the figures at 1.25 times are scaled, since the static
analysis is linear. With the block fed at exactly these pins, the static
drop is 0.14% on VDD_AON, 0.31% on VDD_SEED and 0.35% on VSS, 0.43% at 1.25
times. The chip's own grid drop comes on top. No pin carries more than
0.13 mA above its current at release 1.1, so a supply sized for release
1.1's currents at 1.25 times serves release 1.2 up to 1.22 times.

4 Clocks
========

clk_core (125 MHz) and hclk (50 MHz) enter at the south edge. clk_core feeds
the strip's registers and, through the seed clock gate, every register and
macro of the seeder. hclk stays in the strip. The two clocks are
asynchronous and every signal between them passes a synchronizer or a
four-phase handshake, so the chip need hold no skew or phase between the
clk_core and hclk pins.

The clock arrival at the port budgets' reference register in each mode and
corner is below, from the timing output of run R27 for the reference pin of
each mode's and corner's constraints. The sign-off command takes as
reference the port register nearest the mean arrival of the port registers,
and the port budgets count from it, so the chip balances its own registers
at the block's ports against these arrivals.

====== ========= ========== ============= ==========
Mode   Clock     Slow (ns)  Typical (ns)  Fast (ns)
====== ========= ========== ============= ==========
func   clk_core  3.019      1.886         1.247
func   hclk      0.807      0.506         0.340
off    clk_core  3.070      1.898         1.268
off    hclk      0.807      0.506         0.340
shift  clk_core  3.019      1.886         1.247
shift  hclk      0.807      0.506         0.340
====== ========= ========== ============= ==========

In off the seeder's port registers have no clock, so the reference is a
strip register and lies 0.05 ns later at slow. The clk_core arrivals at the
port registers spread over 0.111 ns at slow (the sign-off's port skew).
Across every register and macro of the block, clk_core arrives from 2.744 to
3.369 ns at slow (mean 3.175 ns) and hclk from 0.842 to 0.862 ns, by the
project's clock check on the routed design with extracted parasitics.
Release 1.1's references lay at 2.881 ns (func) and 2.931 ns (off) for
clk_core and 0.790 ns for hclk at slow, and its clock check gave 2.576 to
3.250 ns (mean 3.030 ns) for clk_core and 0.820 to 0.848 ns for hclk.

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
   stay low until APPLY [1] reads 1.

A forced power down (COMMAND [1]) reaches OFF at once and loses the events
in flight. Sections 6.2 to 6.4 of the interface specification give the
rules at the ports.

7 Resets
========

Both resets are asynchronous, active low and released through
synchronizers in the block. Their minimum lengths are below.

=========== ====================== ================================================
Reset       Minimum length         Clears
=========== ====================== ================================================
rst_core_n  4 clk_core cycles      the clk_core logic of the strip and the
                                   seeder, which then restarts and reloads its
                                   configuration
hresetn     4 hclk cycles          the registers and the staging set, after
                                   which the bus master waits two hclk cycles
=========== ====================== ================================================

After rst_core_n the hit and window sources must restart together at the
start of an event (section 7 of the interface specification).

8 Test
======

The block has 18 scan chains of sg13g2 scan flops, each within one clock
and one power domain. They are listed below, with the lengths of run R27,
which are those of release 1.1.

========== =========== ========= ========= ================================
Chains     Flops each  Clock     Domain    Ports
========== =========== ========= ========= ================================
0 to 15    1,124 or    clk_core  VDD_SEED  scan_in[15:0], scan_out[15:0]
           1,125
16         472         clk_core  VDD_AON   scan_in[16], scan_out[16]
17         350         hclk      VDD_AON   scan_in[17], scan_out[17]
========== =========== ========= ========= ================================

scan_mode is held high for the whole test. It opens the clamps and the seed
clock gate and makes the synchronized resets and the seed reset follow the
reset pins, so that no flop in a chain can reset or clamp a chain. scan_en
selects shift when high and capture when low. The chains shift at up to
20 MHz on both clocks (the shift mode's 50 ns period), and scan_out is low
while scan_mode is low. VDD_SEED must be on during scan test. The 192
spare flops of section 10 are on no chain.

The memory BIST is started by COMMAND [4] in ON. It closes both input
ports, waits until every accepted event has sent its trailer, and runs
March C- on all 16 macros at once, in about 10 x 512 + 64 clk_core cycles.
STATUS [5] reads 1 while it runs, then STATUS [6] (done) and [7] (pass)
read 1 and STATUS [31:16] holds one fail bit per macro. The ports then open
again. Section 9 of the interface specification gives the bit of each
macro.

9 Views
=======

``make handoff`` writes the views below into ``build/handoff/`` from the
routed design and then reads each of them back in a session that did not
write it. The figures in this section are from ``make handoff`` on the build
of the release run R27, and the sign-off figures are from the same run.

The views are listed below.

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
netlist, the slow libraries and the slow parasitics. The results are below.

====== ======== ============= ========== ============= ============ ========== ========
Mode   Period   Unconstrained Held by    Worst setup   Sign-off     Difference Limit
       (ns)     endpoints     the mode   read (ns)     (ns)         (ns)       (ns)
====== ======== ============= ========== ============= ============ ========== ========
func   8.0      0             0          +0.378        +0.418       0.040      0.160
off    8.0      0             37,040     +0.388        +0.409       0.021      0.160
shift  50.0     0             0          +22.681       +22.707      0.026      1.000
====== ======== ============= ========== ============= ============ ========== ========

The limit is 2% of the clk_core period. The read-back differs from sign-off
in every mode because the sign-off command extracts the parasitics again with
its own rules. In off, 37,040 endpoints lie on seeder registers whose clock
the closed seed clock gate holds. The 192 spare flops, whose clock pins are
tied low, are counted apart as unclocked in every mode, and the read-back
fails on any other unclocked register. hresetn and rst_core_n have no input
delay in any mode and are timed by their set_max_delay bound alone.

9.2 Abstract
------------

The abstract is written by OpenROAD's abstract writer with
``-bloat_occupied_layers``, which blocks every layer in use over the whole
die. On TopMetal1 that also covered the 16 supply taps, so the hand-off step
replaces the TopMetal1 obstruction by the grid's own shapes, cut around the
taps. The abstract is checked against the routed DEF on the points below,
and all 14 pass.

=================== ====================================================================
Point               Requirement
=================== ====================================================================
size                2939.52 by 1840.86 um, the die of the DEF
supply pins         VDD_AON and VDD_SEED with USE POWER, VSS with USE GROUND
taps                one TopMetal1 shape at each tap of the DEF, at its coordinates
                    (4 VDD_AON, 6 VDD_SEED, 6 VSS), and no other shape
signal pins         the 303 pins of the DEF with the same Metal2 shapes
south edge          every signal pin touches the south edge
pin order           west to east as in section 2.3 of the interface specification
Metal1 to Metal5    blocked over the whole die
TopMetal1           blocked over every grid shape of the DEF, nowhere else, and not
                    over a tap (258 rectangles over 242 grid shapes)
TopMetal2           not named anywhere in the abstract
=================== ====================================================================

The abstract was compared line by line with release 1.1's, built from
commit c31f690. The two are the same in size, pins, pin shapes, supply taps
and obstructions, and differ only in the antenna properties of 237 of the
306 pins. On 230 of them the partial metal area and side area
(ANTENNAPARTIALMETALAREA, ANTENNAPARTIALMETALSIDEAREA) changed, since the
wiring inside the block between the pin and its port buffer changed. The
gate area behind the pin changed on 33 pins and the diffusion area on 7,
and the cumulative antenna ratios that follow from these areas changed on
106. The chip must therefore run its antenna check again on release 1.2's
abstract.

9.3 Timing models
-----------------

The models are written by the router's timer, one session a corner, from the
constraints without their driving cell, and with each input of a gate timed
alone, as the sign-off's timer (OpenSTA) times the block. At its default the
router's timer times two inputs of a gate that carry one signal as
switching together, which speeds such a gate on an early path. Written so,
release 1.1's models read the hold of seed_ready up to 41 ps above the
block's and that of the AHB inputs up to 4.3 ps above (run R23). On the hold
path of seed_ready one sg13g2_a22oi_1, whose A1 and B2 come from one select
signal, took 0.0807 ns in the router's timer and 0.1138 ns in OpenSTA at
slow. With each input timed alone the router's timer gives 0.1138 ns too
(run R24). Which reading is nearer the silicon was not established.

The writer puts the derates into the setup and hold arcs but left them out
of the clock-to-output and clock tree delays, which then read 5% short at
late and 5% long at early against the signed-off block (0.24 ns on
hit_ready at slow on release 1.0's layout). The hand-off step now scales
those delays by the constraints' factors, 1.05 on the late tables and 0.95
on the early ones. Every arc of a model therefore carries the
block's derates, and a chip that derates its own cells must set the derate
of the block's instance to 1.0, or the block is derated twice. The models
must also be read with propagated clocks, since with ideal clocks the timer
takes the block's internal clock latency off its clock-to-output arcs.

The bounds of the constraints on the synchronizer inputs change no arc.
Models written with and without the crossing exceptions are identical in
all three modes at slow, because those bounds act only on paths between
registers inside the block, which a model does not hold.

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

With release 1.2's models all 456 comparisons pass. The largest difference
is 11.8 ps at the table start (the AHB clock to output at slow in shift) and
28.3 ps at the drive and load (the scan setup on clk_core at slow). Release
1.1's models (run R24) and release 1.0's also passed all 456. Release 1.1's
first models, at the router's default, failed 24 hold rows (run R23).

In the drive context the driving cells carry the constraints' derates on
both sides, and the model's instance has a derate of 1.0, as a chip sets it.
An earlier comparison in this context, on release 1.0's layout, derated
the block's driving cells alone and found differences of up to 29 ps, of
which 8 ps came from that.

The rest comes from the wiring between each port and the block's first
cells. The model holds that wiring in the capacitance of its pin and inside
its tables, which the writer fills by applying a ramp of each table
transition at the port. The timer treats a driving cell on the same wiring
differently. It counts the wire into the cell's own delay and gives the far
pins nearly the cell's own transition, whereas behind a ramp it adds the
wire's delay and slows the transition by about twice that delay. At release 1.0 the largest
case was scan_in[8] at slow in func and shift, whose 119 fF are nearly all
wire. The model reaches its first buffer 12 ps later than the block does and
with a transition of 0.222 ns against 0.183 ns, which makes that buffer
14 ps slower, so the model's hold of the scan inputs lies 21 ps below the
block's. With the same ramps at the ports instead of the driving cells, the
block's hold agrees with the model's within 0.4 ps. The written model is
therefore not at fault, and a Liberty pin has no other way to describe the
wiring. The outputs show the matching effect, since the model puts the 20 fF
at its pin and the block puts it behind its output wiring.

The limit in the drive context is the same 0.1 ps and 0.5% of the delay
behind the value, plus the change of the model's own table between its start
and the entry read. That change is the setup or hold margin read, or the
clock-to-output or clock tree delay less the driving cell's delay to the
clock pin, against the model's value at the start. The wiring only changes
how much of the driver's transition and of the load reaches the first cells,
so it can move a value by no more than the whole effect that the table gives
them. At slow the allowance grows by 0.11 to 0.15 ns for clock to output
and by 1 to 47 ps for the other values. The largest difference used 83% of
its limit (the scan setup on clk_core at fast in func and shift, 19.8 of
23.8 ps), against 91% at release 1.1 and 73% at release 1.0.

The full comparison for func at slow is below.

====== ========= ======================= ========= ========= =========== ==========
Group  Clock     Quantity                Block     Model     Difference  Limit
                                         (ns)      (ns)      (ps)        (ps)
====== ========= ======================= ========= ========= =========== ==========
hit\_  clk_core  setup                   -0.0635   -0.0634   0.1         16.5
hit\_  clk_core  hold                    2.2052    2.2052    0.0         16.5
hit\_  clk_core  clock to output, late   5.4142    5.4226    8.4         27.2
hit\_  clk_core  clock to output, early  4.8699    4.8687    -1.2        24.4
win\_  clk_core  setup                   -0.2654   -0.2651   0.3         16.5
win\_  clk_core  hold                    2.2900    2.2900    0.0         16.5
win\_  clk_core  clock to output, late   4.2024    4.2061    3.7         21.1
win\_  clk_core  clock to output, early  3.7582    3.7581    -0.1        18.9
seed\_ clk_core  setup                   0.6786    0.6785    -0.1        16.5
seed\_ clk_core  hold                    2.0591    2.0592    0.1         16.5
seed\_ clk_core  clock to output, late   4.8532    4.8537    0.5         24.4
seed\_ clk_core  clock to output, early  3.6397    3.6399    0.2         18.3
ahb\_  hclk      setup                   3.4101    3.4117    1.6         4.0
ahb\_  hclk      hold                    0.2724    0.2725    0.1         4.0
ahb\_  hclk      clock to output, late   6.4904    6.5021    11.7        32.6
ahb\_  hclk      clock to output, early  1.4819    1.4818    -0.1        7.5
scan\_ clk_core  setup                   -0.3196   -0.3210   -1.4        16.5
scan\_ clk_core  hold                    2.2716    2.2720    0.4         16.5
scan\_ hclk      setup                   0.2062    0.2069    0.7         4.0
scan\_ hclk      hold                    0.0813    0.0814    0.1         4.0
clock  clk_core  latency, least          2.4108    2.4105    -0.3        12.2
clock  clk_core  latency, most           3.2896    3.2898    0.2         16.5
clock  hclk      latency, least          0.6906    0.6906    0.0         3.6
clock  hclk      latency, most           0.7834    0.7833    -0.1        4.0
====== ========= ======================= ========= ========= =========== ==========

The same comparison at the constraints' drive and load is below.

====== ========= ======================= ========= ========= =========== ==========
Group  Clock     Quantity                Block     Model     Difference  Limit
                                         (ns)      (ns)      (ps)        (ps)
====== ========= ======================= ========= ========= =========== ==========
hit\_  clk_core  setup                   -0.0930   -0.0958   -2.8        30.2
hit\_  clk_core  hold                    2.2446    2.2471    2.5         37.7
hit\_  clk_core  clock to output, late   5.5911    5.5992    8.1         164.7
hit\_  clk_core  clock to output, early  5.0195    5.0182    -1.3        138.5
win\_  clk_core  setup                   -0.2688   -0.2697   -0.9        17.7
win\_  clk_core  hold                    2.3307    2.3342    3.5         38.4
win\_  clk_core  clock to output, late   4.3786    4.3835    4.9         159.4
win\_  clk_core  clock to output, early  3.9078    3.9089    1.1         134.2
seed\_ clk_core  setup                   0.6535    0.6516    -1.9        30.2
seed\_ clk_core  hold                    2.0860    2.0882    2.2         29.5
seed\_ clk_core  clock to output, late   5.0361    5.0403    4.2         171.9
seed\_ clk_core  clock to output, early  3.7890    3.7906    1.6         133.5
ahb\_  hclk      setup                   3.3897    3.3890    -0.7        13.9
ahb\_  hclk      hold                    0.3116    0.3149    3.3         23.8
ahb\_  hclk      clock to output, late   6.6701    6.6793    9.2         171.2
ahb\_  hclk      clock to output, early  1.6391    1.6425    3.4         133.3
scan\_ clk_core  setup                   -0.1599   -0.1316   28.3        63.0
scan\_ clk_core  hold                    2.2073    2.1949    -12.4       36.4
scan\_ hclk      setup                   0.1754    0.1732    -2.2        18.2
scan\_ hclk      hold                    0.1299    0.1336    3.7         29.6
clock  clk_core  latency, least          2.4826    2.4863    3.7         52.1
clock  clk_core  latency, most           3.3690    3.3736    4.6         60.7
clock  hclk      latency, least          0.7620    0.7659    3.9         43.5
clock  hclk      latency, most           0.8622    0.8666    4.4         48.2
====== ========= ======================= ========= ========= =========== ==========

scan_out is held low in func and off, so it has no clock-to-output arc
there. The largest difference of each kind in every mode, corner and context
is below, out of 456 comparisons, all of which pass.

====== ======= ======= ========== ========== ================= ==========
Mode   Corner  Context Setup (ps) Hold (ps)  Clock to output   Latency
                                             (ps)              (ps)
====== ======= ======= ========== ========== ================= ==========
func   slow    start   1.6        0.4        11.7              0.3
func   slow    drive   28.3       12.4       9.2               4.6
func   typical start   0.8        0.4        4.0               0.5
func   typical drive   23.1       5.0        5.6               4.3
func   fast    start   0.9        0.2        2.5               0.3
func   fast    drive   19.8       2.9        3.6               3.2
off    slow    start   1.6        0.1        11.7              0.3
off    slow    drive   2.9        3.7        9.2               4.4
off    typical start   0.8        0.1        4.0               0.1
off    typical drive   2.7        3.2        5.6               3.7
off    fast    start   0.9        0.2        2.5               0.1
off    fast    drive   2.3        2.5        3.6               2.8
shift  slow    start   1.6        0.4        11.8              0.3
shift  slow    drive   28.3       12.4       11.0              4.6
shift  typical start   0.8        0.4        4.0               0.5
shift  typical drive   23.1       5.0        6.7               4.3
shift  fast    start   0.9        0.2        2.5               0.3
shift  fast    drive   19.8       2.9        4.1               3.2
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

``make handoff`` reads the file back in a fresh OpenROAD session on the
hand-off netlist (``check_upf``). OpenROAD's reader takes the domains and
the isolation strategies, which are written out again and compared. It
does not read the supply network, the port states, the power state table,
the strategies' updates or ``use_interface_cell``, so the whole file is
also read by a recorder of its commands, which checks those. The netlist
has no net named iso_en, since synthesis splits that signal into inverter
branches. The check therefore counts the 104 AND2 and 2 OR2 clamps, and
apart from them the 16 AND2 and 8 OR2 spare clamps of the strip clusters
(section 10). The clamp trace of the layout checks that each clamp is
enabled by iso_en and scan_mode alone and finds the 24 spare clamps idle
(run R27).
No simulator or implementation tool on this machine reads the whole UPF.

10 Spare cells
==============

The block carries 92 clusters of spare cells, from which a later change of
function can be made in the metal and via layers alone. Section 16 of the
Woodbridge-TRS implementation plan derives their mix, count and spacing.
Each cluster is one row of cells in its own domain, fixed in place, and no
repair, buffer, scan chain or clock tree of the block uses a spare. The
clusters of each domain are below.

========= ========= ========= ============ =============== ===============
Domain    Rail      Clusters  Spare cells  Row width (um)  Reach (um)
========= ========= ========= ============ =============== ===============
Seeder    VDD_SEED  84        1,848        82.56           249.2
Strip     VDD_AON   8         208          103.20          170.5
========= ========= ========= ============ =============== ===============

The reach, from the spare table of run R27, is the largest Manhattan
distance from a standard cell of the domain to the row of its nearest
cluster. Every one of the seeder's 108,292 standard cells and of the
strip's 5,217 lies within it. The seeder's clusters stand on a grid of 12
by 7 over its rows, moved off the macros where a grid point falls on one,
and the strip's eight stand along the strip.

The cells of one cluster are below, from the spare table. A strip cluster
holds the clamps for a new crossing from the seeder, a third flop and a
second clock-leaf buffer, and has no sg13g2_buf_4 or sg13g2_xnor2_1.

======================== ================ ===============
Cell                     Seeder cluster   Strip cluster
======================== ================ ===============
sg13g2_inv_1             2                2
sg13g2_buf_2             1                2
sg13g2_buf_4             1                0
sg13g2_nand2_1           2                2
sg13g2_nor2_1            2                2
sg13g2_a21o_1            1                1
sg13g2_a21oi_1           1                1
sg13g2_o21ai_1           1                1
sg13g2_xor2_1            1                1
sg13g2_xnor2_1           1                0
sg13g2_mux2_1            1                1
sg13g2_and2_1 (clamp)    0                2
sg13g2_or2_1 (clamp)     0                1
sg13g2_sdfrbpq_1         2                3
sg13g2_tielo             6                7
Total                    22               26
======================== ================ ===============

Every input of a spare is tied low by an sg13g2_tielo of its cluster, and
no output is read. A spare flop therefore has its clock and scan enable low
and its reset asserted, and holds 0 from power-up. The seeder's spares lose
their supply with the rest of the seeder, and since nothing reads them no
unknown reaches the strip. The strip's spares stay powered and constant.
The spares' stuck-at faults cannot be tested, so a chip that counts the
block's faults holds them apart. No fault grading of the spares was run.

The clusters are named s00 to s83 in the seeder and a00 to a07 in the
strip. A spare is named spare_<cluster>_<cell>_<n>, with the kit's cell
name less its sg13g2\_ prefix (spare_s00_nand2_1_1). The strip's clamps are
named spare_iso_lo_<cluster>_<n> (AND2) and spare_iso_hi_<cluster>_<n>
(OR2), which the clamp naming of the layout includes. The hand-off holds
the spare table (woodbridge_trs_spares.tsv), with one line a spare giving
its cluster, domain, rail, the lower left corner of the cell in die
coordinates (x_um, y_um), its cell and its instance. A summary beside it
(woodbridge_trs_spares_summary.txt) gives the clusters, spare cells and
reach of each domain and the number of each cell. The table is written
from the routed design, which is checked against the placement stage's
table for the place, cell, tied inputs, unread outputs, rail and domain of
every spare.

The routed design keeps a hold margin for a later change. The ECO stage
repaired hold at the fast corner on the routed and extracted design to a
margin of 0.08 ns in the router's timer, with 2,771 hold cells in one round
(run R27). The sign-off's worst hold slack at the fast corner is +0.111 ns
in func and shift and +0.129 ns in off, against +0.036 ns in func and shift
at release 1.1.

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
  layout, with release 1.2's routed design.

11 Revision 2
=============

Revision 2 (release 1.3) is made in the metal and via layers of release
1.2 and has release 1.2's base layers, die, pins, pin order and supply
taps. Trailer bit [61] tells that an event sent more seeds than the seed
count holds, and the ID register reads 0x5452_5302 (Woodbridge-TRS
interface specification, sections 3.4 and 11). Section 17 of the
Woodbridge-TRS implementation plan gives the edit, which uses eight spare
cells: six of seeder cluster s16 for the truncated register, its clock
leaf, its next state and trailer bit 61, and two of strip cluster a03 for
read data bits 0 and 1.

The mask layers of revision 2's GDS were compared with release 1.2's,
layer by layer and in every cell, with the shapes of each placed via
counted on their own layers (run R30). The layers that differ are listed
below, with the shapes found in one GDS and not the other. Every other
layer, every base layer (Activ, GatPoly, Cont, pSD, NWell and the
markers) and every cell instance is the same, and so are TopVia1 and
TopMetal1, which hold the grid and the supply taps. Neither GDS holds
TopVia2 or TopMetal2.

========= ===================== =====================
Layer     Shapes of 1.2 only    Shapes of 2 only
========= ===================== =====================
Metal1    8                     15
Via1      8                     15
Metal2    108                   173
Via2      29                    63
Metal3    95                    226
Via3      15                    42
Metal4    56                    98
Via4      12                    17
Metal5    46                    37
========= ===================== =====================

A chip that holds release 1.2's masks therefore changes only the masks of
Metal1 to Metal5 and Via1 to Via4 for revision 2.

The spares used leave the spare table, which lists 2,048 spares in the
same 92 clusters, and the reach of every cluster is unchanged (249.2 um in
the seeder and 170.5 um in the strip). The used flop is on scan chain 4,
which holds 1,126 flops. The router moved no net other than the 28 that
the edit changed. The timing, power, clock and drop figures of revision 2
are given below against release 1.2's. The shift mode's worst output setup
fell by 0.22 ns, because read data bit 1 loads data_read's buffer net with
about 180 um of wire, which the other read data bits share.

The views of ``make rev2_handoff`` replace those of release 1.2 (section
9), and every read-back passed on them (run R30): 456 of 456 model
comparisons, the largest difference 9.10 ps at the table start and
28.30 ps at the drive and load, the standalone constraints of each mode,
the abstract's 14 points and the power intent with 15 and 8 idle spare
clamps. The abstract equals release 1.2's byte for byte, antenna properties
included, since no net of a port changed, and so does the pin table.

====================================== ================== ==================
Figure                                 Release 1.2 (R27)  Revision 2 (R30)
====================================== ================== ==================
Setup at slow, func (ns)               +0.418             +0.418
Setup at slow, off (ns)                +0.409             +0.409
Setup at slow, shift (ns)              +22.71             +22.49
Hold at fast, func (ns)                +0.111             +0.111
Hold at fast, off (ns)                 +0.129             +0.130
Hold at fast, shift (ns)               +0.111             +0.111
Power at full occupancy (mW)           90.44              90.46
Clock latency, skew at sign-off (ns)   3.07, 0.329        3.07, 0.329
Port-register skew (ns)                0.111              0.111
Static drop, worst rail                0.35%              0.35%
Utilization of the core                63.15%             63.15%
====================================== ================== ==================

12 Six-lane derivative
======================

The six-lane derivative (release 1.4) is a block of its own,
``woodbridge_trs`` with six doublet lanes and revision 2's function, for a
chip that runs at a higher event rate. Its ID register reads 0x5452_5361
(Woodbridge-TRS interface specification, section 11.3). It measures
3091.68 by 1939.14 um, and its 303 signal pins lie on Metal2 along the
south edge in the same order as the five-lane block's, at a pitch of
8.16 um with clk_core at x 1546.08 um. The derivative's pin table,
included at the end of this section, gives every position. Its supplies, domains, clamps, modes, scan chains and
power sequence are those of sections 3 to 8, and the figures below are
from its release run R33 (commit 99ce9ae) unless a row names another run.

12.1 Supplies
-------------

The current through each supply pin at the full-occupancy workload of the
typical corner (108.93 mW) and at 1.25 times that power is below, from the
static drop analysis of run R33 with every pin an ideal source.

======== ========== ========== ========== ============= ==================
Net      Layer      x (um)     y (um)     Current (mA)  At 1.25 x (mA)
======== ========== ========== ========== ============= ==================
VDD_AON  TopMetal1  385.68     49.14      1.20          1.50
VDD_AON  TopMetal1  1171.92    49.14      1.24          1.55
VDD_AON  TopMetal1  1958.16    49.14      1.19          1.49
VDD_AON  TopMetal1  2683.92    49.14      1.03          1.29
VDD_SEED TopMetal1  506.64     680.97     12.49         15.61
VDD_SEED TopMetal1  1534.80    680.97     16.59         20.74
VDD_SEED TopMetal1  2562.96    680.97     13.07         16.34
VDD_SEED TopMetal1  506.64     1450.58    10.59         13.24
VDD_SEED TopMetal1  1534.80    1450.58    19.10         23.88
VDD_SEED TopMetal1  2562.96    1450.58    14.27         17.84
VSS      TopMetal1  536.88     680.97     13.73         17.16
VSS      TopMetal1  1565.04    680.97     16.95         21.19
VSS      TopMetal1  2593.20    680.97     13.56         16.95
VSS      TopMetal1  536.88     1450.58    11.74         14.67
VSS      TopMetal1  1565.04    1450.58    20.18         25.23
VSS      TopMetal1  2593.20    1450.58    14.62         18.27
======== ========== ========== ========== ============= ==================

The rails carry 4.66 mA (VDD_AON), 86.11 mA (VDD_SEED) and 90.78 mA (VSS)
in all. The static drop is 0.14% on VDD_AON, 0.37% on VDD_SEED and 0.41%
on VSS, 0.51% at 1.25 times. The reference event draws 85.03 mW.

12.2 Clocks
-----------

The clock arrival at the port budgets' reference register in each mode and
corner is below, from the timing output of run R33.

====== ========= ========== ============= ==========
Mode   Clock     Slow (ns)  Typical (ns)  Fast (ns)
====== ========= ========== ============= ==========
func   clk_core  3.328      2.077         1.365
func   hclk      0.970      0.612         0.412
off    clk_core  3.411      2.112         1.413
off    hclk      0.970      0.612         0.412
shift  clk_core  3.328      2.077         1.365
shift  hclk      0.970      0.612         0.412
====== ========= ========== ============= ==========

The clk_core arrivals at the port registers spread over 0.191 ns at slow
in func and 0.231 ns in the sign-off's worst case. Across every register
and macro of the block, clk_core arrives from 3.169 to 3.683 ns at slow
(mean 3.490 ns) by the project's clock check on the routed design.

12.3 Views and figures
----------------------

``make six_handoff`` writes the derivative's views into
``build/six_lanes/handoff`` and reads each back, as section 9 describes for
the five-lane block. The views are the nine timing
models (each written in a session of its own), the abstract with both
rails and their taps, the standalone constraints of each mode, the UPF,
netlist, parasitics, GDS and the spare table (2,522 spares). In run R33
the abstract's 14 points pass, the constraints of each mode time the block
within their limits (worst setup 0.031 ns from the sign-off's in func),
the power intent reads back with 18 and 9 idle spare clamps, and 453 of
the 456 model comparisons pass, the largest difference 28.20 ps at the
table start and 24.30 ps at the drive and load. The three others are open
and listed in ``signoff/pending``. In shift mode the model's hold of a
falling seed_ready lies 9.5, 17.5 and 28.2 ps under the block's at the
fast, typical and slow corner, while its rising hold and the func and off
models agree with the block within 1 ps. A chip that times scan shift
with the model must therefore allow 30 ps more hold at seed_ready. The
read-back passed after the first hand-off run had failed on these rows
and they were listed.

The derivative's figures against release 1.3's are below.

====================================== ================== ==================
Figure                                 Release 1.3 (R30)  Derivative (R33)
====================================== ================== ==================
Setup at slow, func (ns)               +0.418             +0.162
Setup at slow, off (ns)                +0.409             +0.110
Setup at slow, shift (ns)              +22.49             +23.29
Hold at fast, func (ns)                +0.111             +0.100
Hold at fast, off (ns)                 +0.130             +0.112
Hold at fast, shift (ns)               +0.111             +0.100
Power at full occupancy (mW)           90.46              108.93
Reference event (cycles, mW)           6,205, 74.15 (R31) 5,095, 85.03
Clock latency, skew at sign-off (ns)   3.07, 0.329        3.41, 0.462
Port-register skew (ns)                0.111              0.231
Static drop, worst rail                0.35%              0.41%
Utilization of the core                63.15%             61.12%
Spare cells, clusters                  2,048, 92          2,522, 113
====================================== ================== ==================

12.4 Pin table
--------------

.. include:: pins_six_lanes.rst

13 Known limitations
====================

The limitations below stand at release 1.2 and at revision 2.

- Five mutants survive the mutation check. Section 14.3 of the
  Woodbridge-TRS implementation plan gives the reason for each. Four rest
  on proofs on the RTL, one of them under an assumption on the ports that
  is not proved. The fifth changes only the timing of some output words.
  At a release, where the design's own bench counts alone, a sixth
  survives (run R25). It holds lane 3's clock gate closed during the seed
  reset, which only the lane clock-gate top sees.
- The timing models, like the sign-off, time each input of a gate alone.
  The router's timer, which times inputs that carry one signal as switching
  together, read the hold of seed_ready up to 41 ps worse on release 1.1's
  layout (run R23, section 9.3).
- Clock insertion is 3.07 ns at slow against the plan's 2 ns. Skew and slew
  pass, and the chip balances against the arrivals of section 4.
- The clock tree draws 2.84 uW for each clocked pin against the target of
  2.0 uW (2.77 uW at release 1.1). Power is 90.44 mW at full occupancy,
  against 90.0 mW at release 1.1 and 157.4 mW at release 1.0. The reference
  event drew 73.6 mW at release 1.1 (run R23) and 74.15 mW on revision 2's
  layout (run R31), and was not run on release 1.2's.
- The whole sign-off runs the kit's DRC without its extra rules and
  density at this size. The extra rules were run once on the layouts of
  releases 1.0 and 1.1 and found no marker (runs R19 and R25). On release
  1.2's layout a run was stopped without a verdict. On revision 2's layout, the one that the chip
  tapes out, they ran 862 rules in 2 h 24 min and found no marker (run
  R30). Density is
  left to the chip, which adds the fill.
- The models hold the block's derates, so the chip must not derate the
  block's instance again (section 9.3).
