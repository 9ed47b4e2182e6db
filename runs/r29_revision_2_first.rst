..  ============================================================================
..  r29_revision_2_first.rst : first builds and sign-off of revision 2
..  ============================================================================

=============================================
R29: first builds and sign-off of revision 2
=============================================

1 Edit in the working checkout
==============================

Revision 2 was first built in the working checkout on release 1.2's routed
database, which make had rebuilt with the DEF of release 1.2 (SHA-256
cc422a2c...). The changed RTL was synthesized by the flow's synthesis, and
the edit was judged by ``signoff run signoff/woodbridge_trs_rev2.toml
--only frozen,equiv,structure``.

The first edit built no netlist that the structure check could read,
because a used spare took the name of its own output net:

.. code-block:: text

   ERROR structure  ... Cannot add cell `\u_ahb_regs.read_data_bit0' because a signal
                    with the same name was already created

Cells now take the net's name with a suffix for the gate, and the stage
fails on a cell or net name that is already in the design.

The second edit passed the frozen check but not equivalence:

.. code-block:: text

   FAIL  equiv  5 of 6 items passed, 238 s
         fail outputs: 2 of 101 outputs differ from the synthesised netlist: ahb_hrdata[0], ahb_hrdata[1]

It tapped ahb_hrdata[12] as the ID read, since the first cone comparison
matched nets on 1,280 random patterns alone, and no pattern read the
EVENTS register (data_index 8) with events_q[12] set. The comparison now
runs 9,472 patterns in blocks where each source leans to 0 or to 1, and
compares every candidate with the needed function on each assignment of
its support. That showed ahb_hrdata[12] to differ from the ID read and
found the decode of data_index 0 (net11644 and its complement _0832_). The
third edit passed both checks (frozen: 8 of 8, cells added 8, removed 8,
resized 0, moved 0, nets rerouted 28; equiv: 6 of 6), the structure check,
every own check on the changed layout, and the own equivalence run
(EQUIVALENT).

2 Sign-off of commit e286a6e
============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit e286a6e in 1,960 s. It rebuilt release 1.2, whose routed DEF
matched the committed digest, built revision 2 and ran the sign-off
command with revision 2's configuration. It failed on power, IR drop and
the power goal alone:

.. code-block:: text

   ERROR power  0 of 1 items passed, 223 s
         error run: power.workload is plusargs, or one of the bench's runs:
         test=workload,case=reference,case_root=cases, test=power,case=full_occupancy,case_root=cases, ...
   SIGNOFF FAIL woodbridge_trs (not signed off): 26 passed; failed: power, ir, goals

Revision 2's runs name their case folder, which the command stages as
``cases``, so the workload of release 1.2's configuration matched no run.
The configuration now names the run as the command does
(``test=power,case=full_occupancy,case_root=cases``, commit 16e726a), and
``--only power`` on the working build then gave 90.46 mW. The own checks
did not run, since make stopped at the failure.

The other 26 checks passed with the figures of run R30. The bench, gate
simulation and mutants, which repeat the overflow run with its two long
cases, ended 108 s, 1,564 s and 1,711 s after the run began, against 107 s,
1,641 s and 1,913 s in release 1.2's run R27 on the same eight threads.

3 Not checked
=============

The hand-off was not built on this clone. The kit's extra DRC rules were
started on the working build's revision 2 layout (record of run R30).
