..  ============================================================================
..  r31_revision_2_event_power.rst : reference event power of revision 2
..  ============================================================================

==========================================
R31: reference event power of revision 2
==========================================

The reference event's power had last been measured at release 1.1 (run
R23). R31 ran ``signoff run signoff/woodbridge_trs_rev2_event.toml -j 4
--only power`` (``make rev2_power_event``) on the working checkout's
revision 2 layout, whose routed DEF is R30's (SHA-256 737590434aa9...), in
306 s, and read it with ``flow/power_table.py`` and the spare table after
the edit:

.. code-block:: text

   PASS  power        4 of 4 items passed, 305 s
   figures: power_mw=74.154

The activity is the bench's workload run, reset, configuration and the
four reference events back to back, at the typical corner. The event drew
74.15 mW, against 73.6 mW at release 1.1 (run R23). The groups of the power
table are below.

========================== ======= =========
Group                      Cells   mW
========================== ======= =========
Registers                  18,816  40.956
Clock buffers              5,594   20.669
Clock gates                187     0.390
SRAM macros                16      4.471
Data buffers and inverters 38,208  4.220
Hold delay cells           948     0.093
Other logic                49,759  3.353
Spare cells                2,048   0.000
Total                              74.154
========================== ======= =========

Release 1.2's layout, which adds the spare clusters and 2,771 hold cells
of its ECO, was not measured; revision 2 differs from it in eight used
spares and 28 nets, so its figure stands for both within a fraction of a
percent. The spares draw leakage alone, which the typical corner's table
rounds to zero.
