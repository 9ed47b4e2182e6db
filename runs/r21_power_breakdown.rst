..  ============================================================================
..  r21_power_breakdown.rst : power of release 1.0 by group, unit and rail
..  ============================================================================

=====================================================
R21: power of release 1.0 by group, unit and rail
=====================================================

1 Run
=====

``flow/power_table.py`` read the power run of R18 (typical corner, func,
the window of the ``power`` run with case ``full_occupancy``) and R18's
routed DEF. The reference event was run on the same build with
``signoff run signoff/woodbridge_trs_event.toml -j 4 --only power``, whose
workload is the ``workload`` run with case ``reference``. That run prints no
window, so its activity covers the whole run (0 to 204.36 us, 25,545
clk_core cycles, of which the four reference events take all but reset and
configuration). It ended with ``PASS power, 4 of 4 items passed`` and SIGNOFF
PARTIAL, as any run with ``--only`` does. Its exported DEF equals R18's.

2 Result
========

The groups of both runs are below.

=========================== ======= ============== ===============
Group                       Cells   Power run (mW) Reference (mW)
=========================== ======= ============== ===============
Registers                   18,815  80.312         79.303
Clock buffers               3,574   49.074         47.882
SRAM macros                 16      16.413         4.470
Data buffers and inverters  45,397  7.123          4.629
Other logic                 60,045  4.078          3.520
Hold delay cells            1,288   0.304          0.157
Clock gates                 11      0.054          0.050
Total                       129,146 157.358        140.012
=========================== ======= ============== ===============

By rail the power run draws 5.863 mW on VDD_AON and 151.495 mW on VDD_SEED,
the reference event 5.528 and 134.483 mW. Of the clock buffers, buf_8 and
buf_16 draw 35.5 mW in the power run although none drives more than eight
pins. The tree costs 2.85 uW for each clocked pin in both runs (17,255 and
16,836 pins weighted by their share of cycles with an edge).

In the power run 17,212 registers are clocked in an average cycle and about
4,700 load. The banks below hold 10,048 flops. Each loads in under 2.5% of
cycles, and together they take 53% of the registers.

=============================== ===== ========================
Bank                            Flops Load % (power, event)
=============================== ===== ========================
Lane doublet entries (5 lanes)  3,800 0.6 to 0.8, 1.0 to 1.3
Lane seed entries (5 lanes)     2,600 0.6 to 0.8, 1.0 to 1.3
Layer-3 bin counts              1,280 0.3, 0.04
Layer-3 write entries           1,088 2.4, 0.3
Binner write entries            1,280 2.1, 0.4
=============================== ===== ========================

The reference event draws less than the power run mainly in the macros
(4.5 against 16.4 mW). Registers and tree change little, because their power
follows the clocked pins, not the data.

3 What was not checked
======================

Loads are inferred from the netlist: a register whose own Q enters an AND
term on a unate path to its D is taken to load when that term's select
leaves the hold, capped at its clocked share. 935 registers whose enable is
merged into other logic are left out of the load counts. Instances without a
name of their unit (about 105,600) are assigned to the unit of their
neighbours on the same rail, so the "Other" column by unit is an estimate.
