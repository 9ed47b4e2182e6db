..  ============================================================================
..  r28_second_build.rst : second build of release 1.2
..  ============================================================================

==================================
R28: second build of release 1.2
==================================

A later change of function is made by metal alone on release 1.2's routed
database, so ``make`` must rebuild that database exactly from the release
commit. R28 is ``make eco THREADS=8`` on a second fresh clone of commit
503fae0, with its own build/ folder, beside the release run R27. It ran
from synthesis to the GDS in 198 s.

The table below compares the results of the two clean builds, and of the
second build of run R26 in the working checkout, whose flow inputs have the
same content.

==================== ===================================== ================
Result               SHA-256 or comparison                 Same in all
==================== ===================================== ================
Routed DEF           cc422a2c4fe06d8c6e4b3346490b5714...   yes
Spare table          byte for byte (R27 and R28)           yes
ECO record           byte for byte (R27 and R28)           yes
GDS                  same length, 1,392 bytes differ       dates only
==================== ===================================== ================

The GDS files differ only in the date fields of the library record and of
each structure record, as a walk over their records showed. No other run
of the flow was made on this clone. CI of commit e54a0fc, whose flow
inputs are those of 503fae0 (``.ci/run`` on a clean clone with an empty
HOME, 1,567 s), built the same routed DEF a third time.
