..  ============================================================================
..  r19_full_drc.rst : the kit's DRC with its extra rules
..  ============================================================================

==============================================
R19: the kit's DRC with its extra rules
==============================================

1 Run
=====

The whole sign-off leaves the kit's extra DRC rules and density out at
this size, as the kit's release run does. They were run once with
``signoff run signoff/woodbridge_trs_full_drc.toml -j 2 --only drc --out
build/signoff/full_drc``, a configuration of its own with the same limits and
``[decks] extra_rules = true``, on the routed GDS that the working checkout built from commit 666bcbc. Its
DEF is byte for byte that of R17 and R18, so the layout is the release's. It
started in the background at the beginning of the release work.

2 Result
========

The run ended with ``PASS drc, 3 of 3 items passed`` after 20,086 s (5 h
35 min), and the command's verdict was SIGNOFF PARTIAL, as it is for any run
with ``--only``. Its figure ``drc_violations`` is 0.

=========================== ============== =========== ==========================
Deck                        Threads        Time (s)    Markers
=========================== ============== =========== ==========================
main rules (front)          2              1,188       0
wells                       1              1,025       0
back-end rules              2              1,235       0
extra rules (maximal set,   1              19,197      0 (292 rule results, all
recommended rules included)                            0 errors)
=========================== ============== =========== ==========================

The GDS and database items also passed: no shape of the database is missing
from the GDS, and no cell differs between the two. The command ran 862
KLayout rules in all. The macro RM_IHPSG13_1P_512x32_c2_bm_bist is a black
box, not checked inside, as in every DRC run of the project; it is the
kit's. Density was not checked, since the block carries no fill and the chip
adds it.

3 Same layout as the release
============================

The run read the DEF with SHA-256 6776b6ea2bc7852e..., which is that of R17
and R18. Its GDS differs from R18's in 1,380 bytes, all of them the hour,
minute and second fields of the 460 library and structure time stamps (the
two were streamed at 06:15 and 09:41 on the same day); ``strmcmp`` of the
two GDS files reports no difference and exits with 0. So the extra rules
ran on the release layout.

4 Open
======

None. No marker was found, so nothing in the design was changed for this
run. The extra rules remain outside the whole sign-off, whose time at this
size they would raise from about an hour to about six.
