..  ============================================================================
..  r38_revision_5.rst : revision 5, lane trials and sign-off
..  ============================================================================

====================================================================
R38: revision 5, lane trials and the sign-off of releases 1.9, 1.10
====================================================================

1 Event time of revision 4
==========================

Revision 4's RTL was run in the simulator with the testbench's workload run
on the new quarter-track case (model seed 41, six events), at full rate on
both input ports and seed_ready high throughout. The reference, track and
half-track cases stay within bound, and the quarter-track case misses at
five lanes and above.

============ ========== ========== ========== ========== ==========
Lanes        Reference  Track      Half-track Quarter-   Bound
                                              track
============ ========== ========== ========== ========== ==========
3            7,731      7,733      7,921      9,315      10,400
4            5,174      5,438      5,958      7,168      7,800
5            5,173      5,171      5,499      6,736      6,240
6            3,894      4,074      4,561      5,997      5,200
7            3,905      3,939      4,164      5,116      4,457
8            3,146      3,422      3,840      5,169      3,900
============ ========== ========== ========== ========== ==========

2 Trials of the lane
====================

Each trial changed a copy of revision 4's RTL and ran the workload run with
the four cases. The table gives the longest interval of any case.

=========================================== ======== ======== ======== ======== ======== ========
Trial                                       3 lanes  4 lanes  5 lanes  6 lanes  7 lanes  8 lanes
=========================================== ======== ======== ======== ======== ======== ========
Revision 4                                  9,315    7,168    6,736    5,997    5,116    5,169
Tail passed on only in a cycle in which the 8,252    5,914    5,447    4,511    4,168    4,021
lane takes nothing
Tail passed on in any cycle, the taken item 8,268    5,877    5,422    4,402    4,125    3,821
going into the freed entry (revision 5)
=========================================== ======== ======== ======== ======== ======== ========

A lane that passed on only while it took nothing could not pass on while
the lane before fed it, so doublets moved round the ring slowly and eight
lanes missed their bound of 3,900 cycles. With the taken item written into
the entry that the tail left, every lane can pass one doublet a cycle, and
every lane count meets its bound.

Depth was tried again with revision 5's lane on a wider set: the four cases,
eight more draws of the quarter-track case (model seeds 42 to 49), seven of
the half-track case (seeds 34 to 40), and four draws of six events whose
doublets sit on two inner hits a window, 32 on each. These probe events
were drawn like the half-track case, with one family a region of two
layer-1 hits on a phi bin edge and 32 layer-2 hits, sixteen on each side of
the edge, fourteen lone layer-1 hits, and 360 to 400 layer-3 reads a
window; they give about 32 seeds a window.

=========================================== ======== ======== ======== ======== ======== ========
Depth (entries)                             3 lanes  4 lanes  5 lanes  6 lanes  7 lanes  8 lanes
=========================================== ======== ======== ======== ======== ======== ========
14, and 16 at seven and eight (revision 5)  9,506    6,435    5,821    4,791    4,386    3,821
12 up to six lanes                          9,922    6,913    6,338    5,352    n/a      n/a
10 up to six lanes                          10,456   7,513    6,735    5,750    n/a      n/a
14 at seven and eight                       n/a      n/a      n/a      n/a      4,678    3,907
12 at seven and eight                       n/a      n/a      n/a      n/a      4,805    4,139
=========================================== ======== ======== ======== ======== ======== ========

Every shallower FIFO missed the bound at some lane count, so revision 5
keeps revision 4's depths. With them, the other quarter-track draws took up
to 5,590, 4,444, 4,254 and 3,814 cycles at five to eight lanes, the
half-track draws up to 5,250, 4,325, 4,056 and 3,709, and the probe events
up to 5,821, 4,791, 4,386 and 3,733. The runs with the probe events ran
with the watchdog raised to 20 ms. On revision 4's RTL the probe events took
up to 8,630 cycles at five lanes.

The whole testbench (twelve runs) passed on the trial RTL at five and six
lanes, and ``make rev5_lanes`` gave the figures of plan section 5.2.

3 Layouts
=========

The first layout of both blocks (commit ea5ea07) routed with 0 violations:
65.38% and 63.21% of the cores, setup +0.284 and +0.015 ns and hold +0.105
and +0.099 ns at the flow's extraction. The tail read port added about
72,000 um2 of cells at five lanes at synthesis (95,494 cells against
88,689). The five-lane block's whole sign-off then failed its electrical
check on one item:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 1456 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

The buffer that the floorplan stage puts on rst_core_n had been taken out
by the repair after the clock tree, and repair had hung a multiplexer and a
slew buffer on the pin. Placement now marks every buffer on a pin's net,
and the net, do-not-touch (268 buffers at five lanes, 269 at six), the
supplies are joined with the mark lifted for the move, and the chains of
buffers taken out before the tree leave marked cells alone (commit
899d7a0). The runs were stopped, and both blocks were laid out again:
65.52% and 63.10% of the cores, setup +0.182 and +0.134 ns and hold +0.105
and +0.106 ns at the flow's extraction, 0 router violations, and rst_core_n
drives its buffer alone.

4 Sign-off runs
===============

The second layout's whole sign-off (five lanes) ended as below, and the
derivative's run, alongside it, had passed 16 checks when the machine ran
out of memory and its driver was stopped. A swap file was added before the
third runs.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 5111 s
         fail registers: 2735 of 20292 registers' next states differ from the RTL: u_seed.u_lane[0].u_lane.credit[0], ...
   SIGNOFF FAIL woodbridge_trs (not signed off): 28 passed; failed: rtl

The differing registers were those of every lane's seed FIFO, read delay
line, credit and doublet count. The doublet FIFO has 14 entries behind
4-bit pointers, and synthesis had warned that a read past the last entry
gives x in simulation and any value in a netlist. At pointer values that
the FIFO never takes, the RTL and the netlist took different values, so
their next states differed there. Every read of the entries now goes
through an index that gives entry 0 beyond the last (commit 453805c), and
the workload and whole bench gave the same figures. The third layout came
out of routing at +0.021 ns of setup at the flow's extraction, against the
sign-off's 0.022 ns less than the flow on the second layout, so the ECO now
repairs setup toward 0.1 ns and takes a round from 0.05 ns. A trial aimed
at 0.05 ns gained less and left one pin over its slew or capacitance limit
after three rounds. With the change the ECO ended after one round at
+0.080 ns.

In the working checkout at commit 453805c, with a build folder of its own,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` built revision 5's
five-lane block to GDS, ran the sign-off command whole on it and then the
own checks, function checks and the event time at every lane count. ``make
six_signoff THREADS=8 SIGNOFF_FLAGS=--record`` did the same for the
six-lane derivative beside it. The sign-off command's lines were these:

.. code-block:: text

   SIGNOFF PASS woodbridge_trs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS woodbridge_trs_six_lanes: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines of the five-lane run's report, with the derivative's differing
notes after them:

.. code-block:: text

   PASS  power        4 of 4 items passed, 3138 s
   PASS  ir           3 of 3 items passed, 3904 s
   PASS  mutants      2 of 2 items passed, 4149 s
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 4602 s
         note: not a full proof: 220 of 63207 compare points rest on 20000 random cycles
   PASS  goals        4 of 4 items passed, 0 s
   (six lanes) note: control: 80.0% by the design's own bench alone
   (six lanes) note: not a full proof: 312 of 70630 compare points rest on 20000 random cycles

The figures of both blocks are given below against run R37.

====================================== ============ ============ ============ ============
Figure                                 Release 1.7  Release 1.9  Release 1.8  Release 1.10
                                       (R37)        (R38)        (R37)        (R38)
====================================== ============ ============ ============ ============
Setup at slow, func, off, shift (ns)   +0.296,      +0.110,      +0.135,      +0.161,
                                       +0.397,      +0.345,      +0.264,      +0.457,
                                       +21.14       +20.24       +22.47       +21.48
Hold at fast, func, off, shift (ns)    +0.102,      +0.103,      +0.101,      +0.097,
                                       +0.115,      +0.128,      +0.124,      +0.118,
                                       +0.102       +0.103       +0.101       +0.097
Power at full occupancy (mW)           85.97        85.51        98.36        100.77
Static drop, worst rail                0.34%        0.33%        0.40%        0.38%
Clock latency at the reference (ns)    3.32         3.40         3.47         3.38
Utilization of the core                64.09%       65.00%       61.38%       63.14%
Synthesized cells                      88,673       95,542       99,441       108,098
Mutants, all and control               28 of 30,    28 of 30,    28 of 30,    28 of 30,
                                       18 of 20     18 of 20     18 of 20     18 of 20
Coverage, lines and branches           99.1%,       99.1%,       99.1%,       99.1%,
                                       98.7%        98.5%        98.7%        98.5%
====================================== ============ ============ ============ ============

The survivors are those of run R37: ``next_event`` without reset, the BIST
hold arm, the merger's window end and a layer-3 bank's write entry. The
synthesized netlist was compared with the RTL by proof but for 220 of
63,207 points at five lanes (312 of 70,630 at six), which rest on 20,000 random
cycles. The five-lane block's own checks passed: 18 chains shift (up to
1,214 flops, 1,876 cycles), 106 seeder outputs pass one clamp each, BIST
passes all 16 macros, and the own clock check gives 3.300 to 3.785 ns over
19,916 sinks (skew 0.485 ns, 5,862 buffers and inverters). The derivative's own checks passed alike (18 chains
of up to 1,368 flops, 2,107 shift cycles; own clock check 3.240 to
3.797 ns over 22,378 sinks, skew 0.557 ns, 6,945 buffers and inverters),
and so did its function checks and proofs with their bad cases. The
function checks passed with their bad cases, and ``make rev5_lanes`` gave
the figures of plan section 5.2.

5 Hand-off and landing steps
============================

``make rev5_handoff`` wrote revision 5's views, and every read-back passed:
456 of 456 model comparisons (largest 9.50 ps at the table start, 15.90 ps
at the drive and load), the abstract's 14 points and the power intent with
104 and 2 clamps and 18 and 9 idle spare clamps. ``make six_handoff`` wrote the
derivative's views, and every read-back passed: 456 of 456 model
comparisons (largest 14.70 ps at the table start, 19.80 ps at the drive and
load), the abstract's 14 points and the constraints of each mode. On the same
builds the route check's bad case at 150 MHz, the four spare cases, early
sign-off of both placed DEFs and the derivative's route key case failed or
passed as ``make ci`` expects.

6 Not run
=========

``.ci/run`` was not rehearsed on a clean clone of commit 453805c, because
the third sign-off runs ended too late for its 70 minutes. A clean clone of
that commit built revision 5's and the derivative's sources, with every
earlier case written byte for byte, and ``make -n ci`` resolved. The kit's
extra DRC rules were not run on either layout, and the ``--release`` run of
the sign-off command was not made. The project's own equivalence proofs
(``make rev5_equivalence``, ``make six_equivalence``) were not run.
The power of the workload run (``make rev5_power_event``, ``make
six_power_event``) was not measured on the new layouts.
