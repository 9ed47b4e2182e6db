..  ============================================================================
..  integration.rst : notes for placing the block in the chip
..  ============================================================================

==================================
Woodbridge-TRS integration notes
==================================

1 Block
=======

``woodbridge_trs`` is one hardened block of 3001.44 by 1878.66 um. All 303
signal pins are on Metal2 along the south edge, in the order of section 2.3
of the Woodbridge-TRS interface specification. Signals inside use Metal1 to
Metal5, and TopMetal1 carries the block's power grid and supply pins.
TopMetal2 is free for the chip over the whole block.

The figures in these notes come from run R15, the layout that the sign-off
command passed in every mode and corner.

2 Views
=======

``make handoff`` writes the views below into ``build/handoff/`` from the
routed design. Each Liberty model is written in a session with only its own
corner loaded, from the constraints without their driving cell.

============================================== ===============================================
File                                           Content
============================================== ===============================================
woodbridge_trs.lef                             abstract, pins and obstructions by layer
woodbridge_trs_MODE_CORNER.lib                 timing model for func, off and shift at slow,
                                               typ and fast (nine files)
woodbridge_trs.gds                             layout with the cells and macros merged
woodbridge_trs.v                               routed netlist, fill cells left out
woodbridge_trs.def                             routed design
woodbridge_trs.spef, .slow.spef, .fast.spef    parasitics, with capacitance scaled by 1.12 at
                                               slow and 0.88 at fast
woodbridge_trs.sdc, woodbridge_trs.upf         constraints of the three modes, power intent
============================================== ===============================================

The timing models leave out the constraints' bounds on the synchronizer
inputs, so they are tighter than the block on those paths. Mode is chosen in
the SDC by ``SIGNOFF_MODE`` (``func`` when unset).

3 Supplies
==========

The block has two supplies and one ground. VDD_AON feeds the always-on strip
along the south edge. VDD_SEED feeds the seeder and its 16 SRAM macros and may
be removed by the board while the block is OFF (section 6 of the interface
specification). VSS is common. The clamps between the two domains are inside
the block and are enabled by its own power controller.

Each supply pin is a 6 by 10 um TopMetal1 shape on a grid strap, at the
centres below (die coordinates). The chip connects to them from TopMetal2.

======== ======= ============================= ==============
Net      Pins    x (um)                        y (um)
======== ======= ============================= ==============
VDD_AON  4       385.68, 1111.44, 1897.68,     49.14
                 2623.44
VDD_SEED 6       506.64, 1474.32, 2502.48      659.80, 1405.21
VSS      6       536.88, 1504.56, 2532.72      659.80, 1405.21
======== ======= ============================= ==============

With the block fed at exactly these pins, static IR drop is 0.15% on VDD_AON,
0.53% on VDD_SEED and 0.55% on VSS at 157.4 mW (full occupancy, typical
corner). The chip's own grid drop comes on top.

4 Clocks
========

clk_core (125 MHz) and hclk (50 MHz) enter at the south edge. clk_core feeds
the strip's registers and, through the seed clock gate, every register and
macro of the seeder. hclk stays in the strip. The mean arrival at the
registers is below, for balancing the chip's clock tree against the block.

========= ============ ============ ============
Clock     Slow (ns)    Typical (ns) Fast (ns)
========= ============ ============ ============
clk_core  2.98         1.89         1.28
hclk      0.64         0.40         0.27
========= ============ ============ ============

The spread of clk_core arrivals at the port registers is 0.155 ns at slow.
The port budgets of section 2.2 of the interface specification count from
these mean arrivals.

5 Modes
=======

The constraints hold three modes, which the block's timing models follow.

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

6 Test
======

The 18 scan chains (section 10 of the interface specification) shift at
20 MHz from scan_in to scan_out. scan_out is low while scan_mode is low.
A March C- engine in the seeder tests all 16 macros in parallel through
their BIST ports, started and read through the AHB registers (section 9 of
the interface specification).
