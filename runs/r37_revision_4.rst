..  ============================================================================
..  r37_revision_4.rst : revision 4, lane trials and sign-off
..  ============================================================================

==================================================================
R37: revision 4, lane trials and the sign-off of releases 1.7, 1.8
==================================================================

1 Event time of revision 3
==========================

Revision 3's RTL was run in the simulator with the testbench's workload run
on a first form of the half-track case (model seed 33, six events), at full
rate on both input ports and seed_ready high throughout, with a counter of
the cycles in which broadcast words waited while a lane stalled. The counter
was added to a copy of the sequencer for these runs only.

============================== ========================== ==========================
Figure                         Five lanes (bound 6,240)   Six lanes (bound 5,200)
============================== ========================== ==========================
Longest interval, half-track   6,746                      5,628
Broadcast words waiting on a   899 to 1,613 an event      not counted
stall, cycles
============================== ========================== ==========================

2 Trials of the lane and the deal
=================================

Each trial changed a copy of revision 3's RTL and ran the same case. The
longest intervals are given at five and six lanes, and at seven and eight
where they were run.

=========================================== ============ ============ ============ ============
Trial                                       5 lanes      6 lanes      7 lanes      8 lanes
=========================================== ============ ============ ============ ============
Rounds of LANES - 1 hits where the window's 7,291        5,924        not run      not run
count leaves a place to spare, the lane
holding the most doublets sitting out
The same, each round dealt only once 6, 10, 6,754 to     5,756 to     not run      not run
16 or 40 words of the round before were     7,291        5,924
left
Hand-over to the next lane, 12 entries      5,676        4,927        4,517        4,113
Hand-over and sitting out, 12 entries       5,795        4,882        not run      not run
Hand-over, 8 entries                        7,327        6,326        6,000        5,018
Hand-over, 10 entries                       6,236        5,377        5,056        4,435
Hand-over, 16 entries                       5,274        4,242        4,149        3,850
Hand-over and the tag delay line, 12        5,890        5,039        4,617        4,110
entries
The same, 14 entries                        5,499        4,561        4,348        3,943
The same, 15 entries                        5,381        4,422        4,242        3,861
The same, 16 entries                        5,270        4,332        4,164        3,840
Hand-over judged on doublets not yet        5,505        4,539        4,344        3,969
walked, tag delay line, 14 entries
=========================================== ============ ============ ============ ============

Sitting out made the stalls longer (1,528 to 2,133 cycles an event at five
lanes): the lane is chosen as the round is dealt, one round before its hits
arrive, and a round of four leaves each lane less time to drain than the
short last round of revision 3. Dealing late did not help either. The
hand-over alone brought five and six lanes within bound at 12 entries, but
not seven and eight. With the tag delay line, which holds each entry until
its reads have returned, a lane needs about two entries more for the same
event time. Fourteen entries meet the bound from three to seven lanes and
sixteen at eight, so revision 4 takes 14 up to six lanes and 16 above.

Seven more draws of the half-track case (model seeds 34 to 40) with the
hand-over, the tag delay line and 14 entries took 5,299 to 5,629 cycles at
five lanes and 4,515 to 4,933 at six, all within bound; three of them with
16 entries took 5,193 to 5,300 and 4,364 to 4,692.

3 First layout
==============

A first layout of revision 4 with 16 entries at every lane count (the
sources of commit e1eaa8f but for the depth) synthesized to 91,725 cells
and 21,198 registers and routed at 3.625 mm2 of cells and macros, about 65%
of the locked core, with setup +0.136 ns at the flow's extraction and four
router violations after the ECO. Its worst path ran from a lane's bin
register through the count lookup to the doublet walker. With 14 entries
the block synthesized to 88,689 cells and 20,238 registers and filled
64.09% of the core.

The ECO round of the 14-entry layout left three router violations, shorts
between VDD_AON and VDD_SEED on Metal1 in the first seeder row at three
hold buffers that the domain rule had moved there. Their rail pins still
had VDD_AON when the router ran and took VDD_SEED only when the supplies
were joined after it. ``flow/eco.tcl`` now joins the supplies before its detailed route too,
and the ECO then ended with none.

4 Sign-off runs
===============

In the working checkout at commit e1eaa8f, with a build folder of its own,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` built revision 4's
five-lane block to GDS, ran the sign-off command whole on it and then the
own checks, function checks and the event time at every lane count, in
4,477 s. ``make six_signoff THREADS=8 SIGNOFF_FLAGS=--record`` did the same
for the six-lane derivative in 5,732 s, alongside the landing test of
section 8. The derivative's first whole run ended SIGNOFF FAIL on its goals
check alone, with 28 checks passed, because the row
``woodbridge_trs_six_lanes:goals:power_mw`` was still in ``signoff/pending``
when it started and the check fails a row that covers nothing failing. The
row was removed (commit 98f3957) and the whole run repeated. The hand-off
views (``make rev4_handoff``, ``make six_handoff``), the workload runs'
power (``make rev4_power_event``, ``make six_power_event``), the power
tables and the pictures were made on the same builds. The sign-off
command's lines were these:

.. code-block:: text

   SIGNOFF PASS woodbridge_trs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS woodbridge_trs_six_lanes: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of both blocks are given below against run R36.

====================================== ============ ============ ============ ============
Figure                                 Release 1.5  Release 1.7  Release 1.6  Release 1.8
                                       (R36)        (R37)        (R36)        (R37)
====================================== ============ ============ ============ ============
Setup at slow, func, off, shift (ns)   +0.530,      +0.296,      +0.391,      +0.135,
                                       +0.500,      +0.397,      +0.413,
                                       +22.07       +21.14       +23.33
Hold at fast, func, off, shift (ns)    +0.102,      +0.102,      +0.102,      +0.101,
                                       +0.129,      +0.115,      +0.129,
                                       +0.102       +0.102       +0.102
Power at full occupancy (mW)           94.60        85.97        110.92       98.36
Power of the workload run (mW)         81.92        72.81        97.73        83.76
Static drop, worst rail                0.36%        0.34%        0.39%        0.40%
Clock latency, skew at sign-off (ns)   3.24, 0.354  3.32, 0.390  3.49, 0.329  3.47, 0.329
Port-register skew (ns)                0.190        0.133        0.127        0.126
Utilization of the core                64.30%       64.09%       61.61%       61.38%
Synthesized cells, registers           88,468,      88,673,      97,703,      99,441,
                                       20,763       20,238       23,330
Mutants, all and control               28 of 30,    28 of 30,    28 of 30,    28 of 30,
                                       18 of 20     18 of 20     18 of 20
Coverage, lines and branches           99.1%,       99.1%,       99.1%,       99.1%,
                                       98.6%        98.7%        98.6%
====================================== ============ ============ ============ ============

The workload run of revision 4 plays three cases where revision 3's played
two, so its power figures are not alike. The five-lane block's own checks
passed: 18 chains shift (up to 1,214 flops, 1,876 cycles), no control output
is unknown after reset, 106 seeder outputs unknown reach no always-on flop
or port, each through one clamp, BIST passes all 16 macros, and the own
clock check gives 3.069 to 3.694 ns over 19,916 sinks (skew 0.625 ns, 7,053
buffers and inverters). The function checks passed with their bad cases,
and ``make rev4_lanes`` gave the figures of plan section 5.2. The derivative's own checks passed
alike (18 chains of up to 1,368 flops, 2,107 shift cycles; own clock check
3.213 to 3.760 ns over 22,378 sinks, skew 0.547 ns, 7,954 buffers and
inverters), and so did its function checks and proofs with their bad
cases.

Lines of the five-lane run's report, with the derivative's differing
notes after them:

.. code-block:: text

   PASS  power        4 of 4 items passed, 2556 s
   PASS  ir           3 of 3 items passed, 3244 s
   PASS  mutants      2 of 2 items passed, 3608 s
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: control: 85.0% by the design's own bench alone, which is what binds at a release
         note: not a full proof: 382 of 63207 compare points rest on 20000 random cycles
   PASS  goals        4 of 4 items passed, 0 s
   (six lanes) note: control: 80.0% by the design's own bench alone
   (six lanes) note: not a full proof: 450 of 70572 compare points rest on 20000 random cycles
   (six lanes, first run) FAIL  goals  4 of 5 items passed
         fail pending/power_mw: nothing fails under the pending row woodbridge_trs_six_lanes:goals:power_mw: remove the row

5 Power
=======

The full-occupancy power by cell group is given below (``make
power_table``).

========================== ========= ========= ========= =========
Group (mW)                 Release   Release   Release   Release
                           1.5       1.7       1.6       1.8
========================== ========= ========= ========= =========
Registers                  42.97     36.94     48.22     40.75
Clock buffers              22.57     19.73     26.69     21.20
SRAM macros                17.14     17.64     22.48     22.79
Data buffers and inverters 7.20      7.07      8.09      8.16
Other logic, gates, hold   4.71      4.60      5.45      5.46
Total                      94.60     85.97     110.92    98.36
========================== ========= ========= ========= =========

The context delay line of four 78-bit stages in each lane was clocked in
every cycle of a busy lane, so its removal takes 6.03 mW of registers and
2.85 mW of clock buffers out of the five-lane block even though each lane
holds two more doublet entries. The derivative falls from 110.92 to
98.36 mW and meets its goal of 110 mW, and the row
``woodbridge_trs_six_lanes:goals:power_mw`` is removed from
``signoff/pending``. The clock tree's power for each clocked pin of clk_core
is 3.20 uW at five lanes and 3.10 at six, and the rows of both stay
open.

6 Hand-off
==========

``make rev4_handoff`` wrote revision 4's views, and every read-back passed:
456 of 456 model comparisons (largest 14.20 ps at the table start, 15.90 ps
at the drive and load), the abstract's 14 points, the constraints of each
mode (worst setup within 0.088 ns of the sign-off's in func) and the power
intent with 104 and 2 clamps and 18 and 9 idle spare clamps. ``make six_handoff`` first failed on the
listed row ``woodbridge_trs_six_lanes.view_models.scan_.clk_core.setup``,
which covered no failing row any more: the scan inputs' setup at the
typical corner, 15.0 ps over the block's at release 1.6, now lies within
its limit. With the row removed, every read-back of the derivative passed:
456 of 456 model comparisons (largest 12.30 ps at the table start, 11.10 ps
at the drive and load), the abstract's 14 points, the constraints of each
mode (worst setup within 0.070 ns of the sign-off's, in shift) and the
power intent with 104 and 2 clamps and 18 and 9 idle spare clamps.

7 Not run
=========

The kit's extra DRC rules were not run on either layout, and the
``--release`` run of the sign-off command was not made. ``make rev4_equivalence`` on the five-lane build ended without a verdict
after 11 minutes, as at revision 3: the equivalence checker found no
partner for 325 registers and no relation between the registers, and asked
for a named reset. The derivative's own proof (``make six_equivalence``)
was not run.

8 Landing test
==============

``.ci/run`` on a clean clone of commit 98f3957 with an empty HOME passed in
4,153 s, with both blocks' own equivalence proofs outside ``make ci``. Its
routed five-lane DEF equals the working build's of section 4 byte for byte.
The commits after it change documents, records and the derivative's rows of
``signoff/pending``, which only the derivative's own checks and hand-off
read.
