..  ============================================================================
..  r13_wire_corners.rst : flow timing brought to sign-off's wire corners
..  ============================================================================

==============================================
R13: flow timing at sign-off's wire corners
==============================================

1 Cause
=======

Run R11 ended at -0.015 ns by the flow's own extraction, and sign-off read
-0.652 ns on the same layout (run R12). Reading sign-off's slow-corner SPEF
into a session on the R11 database gave its -0.652 ns again, so the gap lay in
the parasitics, not in the constraints. On the worst net, a buf_1 driving a
long wire, the two files differ as below.

=========================== ===================== =====================
Figure                      Flow's extraction     Sign-off's
=========================== ===================== =====================
capacitance unit            1 pF                  1.12 pF (slow), 0.88 pF (fast)
via resistance (Via1)       2 ohm                 20 ohm
net43524 load               266 fF                294 fF
buffer delay on it          1.09 ns               1.19 ns
worst setup slack           -0.153 ns             -0.652 ns
=========================== ===================== =====================

The platform's RC script sets via resistance to a tenth of the kit's
technology LEF, and the flow wrote it into the database, so every later
extraction used it. Sign-off scales wire capacitance by 1.12 at the slow corner
and 0.88 at the fast one.

2 Fix
=====

Estimates and extraction in every stage now take the kit's via resistances
and the same capacitance factors, each corner from its own SPEF (commit
e4e2125). The run used the old RTL and outline, so only that change counts.

3 Figures
=========

========================== =============== ===============
Figure                     R11 and R12     R13
========================== =============== ===============
flow, routed               -1.029 ns       -0.268 ns
flow, after the ECO        -0.015 ns       +0.013 ns
sign-off setup, slow       -0.652 ns       +0.075 ns
sign-off hold              +0.039 ns       +0.092 ns
capacitance over 300 fF    6               0
area after the tree        3.425 mm2       3.449 mm2
========================== =============== ===============

Sign-off ran only its slack and electrical checks here (``--only
slack,electrical``, about six minutes); both passed but for their pending
rows. The flow and sign-off now agree within 62 ps.
