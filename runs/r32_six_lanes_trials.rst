..  ============================================================================
..  r32_six_lanes_trials.rst : first synthesis and layout trials at six lanes
..  ============================================================================

====================================================
R32: first synthesis and layout trials at six lanes
====================================================

1 Synthesis
===========

The derivative's sources were built from revision 2's with LANES = 6 and
the ID 0x5452_5361, and synthesized by the flow's synthesis in the working
checkout (``make six_synth``):

.. code-block:: text

   Note: [FLOW-040] 92545 cells, 20995 of them registers, area 2973176.1; the clock of
         8.00 ns is met with 0.07 ns to spare, by an estimate of the layout

The hierarchical count by unit (``make six_counts``) is 6 lanes of 6,662
cells, 16,816 in the crossbar, 972 in the merger and 35,803 in the shared
units, 93,563 in all, against 84,952 for release 1.2's RTL counted the same
way. The plan's estimate was about 94,000.

2 Outline trials
================

Each trial ran the whole flow to GDS in about 2 min 40 s on 8 threads, in
a build folder of its own with the settings below. Trial A's DEF and that
of the working build with the same settings are byte for byte the same.

=========================== ============= ============= ============= =============
Figure                      First trial   Trial A       Trial B       Trial C
=========================== ============= ============= ============= =============
Placed area setting (mm2)   3.62          3.67          3.67          3.67
Front band (um)             360           360           330           360
Core (um)                   3058.56 x     3076.32 x     3076.32 x     3076.32 x
                            1908.90       1924.02       1924.02       1924.02
Utilization, routed         62.8%         61.1%         60.9%         61.1%
Wires across the south row  1,099 (47.2%) 766 (31.9%)   1,122 (46.8%) 766 (31.9%)
Setup, slow, after the ECO  +0.016 ns     +0.132 ns     +0.086 ns     +0.130 ns
Hold, fast, after the ECO   +0.117 ns     +0.100 ns     +0.105 ns     +0.100 ns
ECO rounds                  2             1             1             1
=========================== ============= ============= ============= =============

The first trial's core came from an estimate of the placed area. Its cells
after scan, clock tree and repair took 2.392 mm2, so with the macros the
placed area is 3.67 mm2, which sizes the outline (plan, section 18.2). In
that core lanes 2 to 5 spilled south of the layer-3 row into the front
band, and the row was crossed by 1,099 wires against the budget of 40%.
In trial A's outline most of that went away. Trial B kept the outline and
made the front band 330 um, which pushed lane logic south again (1,122
wires) and lost 46 ps of setup, so the front band stays at 360 um. Trial C
is trial A with the ECO change of section 3, and is the layout of the
working build (routed DEF SHA-256 3562a92b043b...).

3 Physical sign-off and the capacitance fix
===========================================

``signoff run signoff/woodbridge_trs_six_lanes.toml -j 8 --only
size,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
ran on trial A's layout in 1,095 s. Every check passed but one:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 329 s
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer27393/X 312.2 fF
              (at most 300), rebuffer14786/X 307.2 fF (at most 300)

The flow's own timer counted three such pins after the route, which its
ECO rounds did not look at. A round now also runs while any pin breaks its
capacitance or slew limit, and repairs the design first. In trial C the
first round cleared all three, and setup fell by 2 ps. With the change,
release 1.2's routed DEF and revision 2's are the same as before, byte for
byte (make base_check and make rev2_check on the rebuilt working build).

4 Bench and own checks
======================

The derivative's bench ran with coverage and mutants in the working
checkout (``make six_bench THREADS=6``, 441 s). The first mutant draw left
mutant 30 alive, a bit of the layer-2 walker's next-bin search stuck at 0,
which skips a bin at mask position 12 when it is the only filled bin of its
group of eight. The five-lane bench has the same gap; it is not a six-lane
fault. The case sparse_bins, added to the derivative's directed run, kills
it. The next run passed every run, with 99.1% of lines and 98.6% of
branches and 29 of 30 and 17 of 20 mutants caught; the reference event
took 5,095 cycles (lane_cycles 30,570, at most 31,200).

On trial C's layout every own check passed: the route check
(woodbridge_trs_six_lanes.slack and .routing), the floorplan check, scan
through 18 chains, four-state reset, seeder-off, clamps (106 outputs, 27
idle spare clamps), BIST of all 16 macros and the clock check
(clk_core insertion 3.169 to 3.683 ns, mean 3.490 ns, at the flow's
extraction). Run R33 repeats them on a clean clone.
