..  ============================================================================
..  r14_binner_split.rst : per-layer count look-up and the 62% outline
..  ============================================================================

===============================================
R14: per-layer count look-up and 62% outline
===============================================

1 Cause
=======

In run R12, 466 of the 695 failing endpoints ran from the bin counts of one
layer into the counts or write buffers of the other, for example::

    u_seed.u_binner.g_count_layer[0].g_count_half[1].bin_count[45]
      -> u_seed.u_binner.g_count_layer[1].g_count_half[0].bin_count[75]
    -0.652 ns, 7.5 ns of data path with two detours of 1.2 ns

Each hit of a beat took its slot from one look-up over both layers' counts.
The layer-1 banks sit in the west column and the layer-2 banks in the east
one, so the shared multiplexer drew both count sets together across the die.

2 Fix
=====

Each layer now looks up its own counts for both hits, takes the second
hit's slot after the first one's within that layer, and writes its counts and
write buffers from those slots alone (commit 3d5e12e). The function is the same:
the bench's 12 runs pass and the reference event still takes 6,205 cycles.
The outline was set at the same time from R13's area after scan and tree
(3.449 mm2) at 62%, to a core of 2986.08 x 1863.54 um (commit c41b03d).

3 Figures
=========

========================== =============== ===============
Figure                     R13             R14
========================== =============== ===============
die (um)                   3102 x 1939     3001 x 1879
utilization, routed        58%             62%
flow, routed setup         -0.268 ns       +0.382 ns
flow, routed hold (fast)   -0.006 ns       +0.006 ns
ECO rounds                 1               0
sign-off setup, slow       +0.075 ns       +0.438 ns
sign-off hold              +0.092 ns       +0.044 ns
router violations          0               0
========================== =============== ===============

Sign-off ran only slack and electrical (``--only slack,electrical``). The
isolation clamp trace then failed on this layout: repair had swapped the
inputs of clamp u_iso_lo.u_clamp[67] for timing, which leaves the function
but not the cell's pin roles. Clamps are marked do-not-touch since commit
20ba4e3, which gives run R15.
