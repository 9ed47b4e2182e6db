..  ============================================================================
..  index.rst : table of flow runs
..  ============================================================================

======================
Woodbridge-TRS runs
======================

Each row is one run of the flow at full size. Slack is at the slow corner in
``func`` with ideal clocks before the clock tree, from the flow's own timer,
and so only an estimate of sign-off. Area is the standard-cell area without
the macros. A record follows for each run that decided something.

==== ========== ========= ========= ========= ====== ========= ===== =========== ================================
Run  RTL        Stage     WNS (ns)  TNS (ns)  Hold   Overflow  DRC   Cells       Record
==== ========== ========= ========= ========= ====== ========= ===== =========== ================================
R1   working    synthesis -1.57     -53.9     n/a    n/a       n/a   116,107     first synthesis, lane count
R2   5534d65    synthesis -1.96     -65.8     n/a    n/a       n/a   92,604      first synthesis, lane count
R3   5534d65    placement -1.11     -61.5     n/a    n/a       n/a   92,604      first placement at size    
R4   5534d65    synthesis -1.45     -42.1     n/a    n/a       n/a   104,253     first synthesis, lane count
R5   5534d65    placement +0.06     0.00      n/a    n/a       n/a   104,253     first placement at size    
R6   f75705e    grt       -1.21     n/a       +0.06  gap 96%   n/a   103,798     clock tree and routing     
R7   f75705e    eco       +0.04     0.00      +0.08  n/a       51    103,798     clock tree and routing     
R8   f75705e    sign-off  -0.61     -40.4     -0.035 n/a       24    103,780     first whole sign-off       
R9   125808f    grt       -2.07     n/a       +0.08  gap 94%   n/a   103,780     crossing trials            
R10  578d366    eco       +0.03     n/a       +0.04  n/a       0     103,780     routed ECO past the gate   
R11  a94e133    eco       -0.015    n/a       +0.083 gap 96%   0     103,798     flow through the ECO       
R12  a94e133    sign-off  -0.652    -79.2     +0.039 n/a       0     103,780     sign-off of the flow result
R13  a94e133    sign-off  +0.075    0.00      +0.092 n/a       0     103,780     flow at sign-off's wire corners
R14  3d5e12e    sign-off  +0.438    0.00      +0.044 n/a       0     103,964     per-layer counts, 62% outline  
R15  3d5e12e    sign-off  +0.324    0.00      +0.121 n/a       0     103,948     whole sign-off, PASS           
R16  3d5e12e    sign-off  +0.324    0.00      +0.121 n/a       0     103,948     sharper bench                  
R17  3d5e12e    sign-off  +0.324    0.00      +0.121 n/a       0     103,948     clean make signoff             
R18  3d5e12e    sign-off  +0.324    0.00      +0.121 n/a       0     103,948     release sign-off               
R19  3d5e12e    DRC       n/a       n/a       n/a    n/a       0     103,948     extra DRC rules, 0 markers     
R20  3d5e12e    sign-off  +0.324    0.00      +0.121 n/a       0     103,948     sign-off of the sharper bench  
R21  3d5e12e    power     n/a       n/a       n/a    n/a       n/a   103,948     power of 1.0 by group and unit 
R22  c3add47    power     n/a       n/a       n/a    0 short   0     84,409      clock tree trials of 1.1       
R23  c31f690    sign-off  +0.396    0.00      +0.036 n/a       0     84,409      release 1.1 sign-off           
R24  0bb698e    views     n/a       n/a       n/a    n/a       0     84,409      views as sign-off times them   
R25  b80a7b6    sign-off  +0.396    0.00      +0.036 n/a       0     84,409      head sign-off, extra DRC rules 
R26  197586d    sign-off  +0.409    0.00      +0.111 n/a       0     84,409      spare clusters and hold margin 
R27  503fae0    sign-off  +0.409    0.00      +0.111 n/a       0     84,409      release 1.2 sign-off           
R28  503fae0    eco       +0.378    n/a       +0.103 n/a       0     84,409      second build of release 1.2    
R29  e286a6e    sign-off  +0.409    0.00      +0.111 n/a       0     84,768      revision 2, first sign-off     
R30  63e21d1    sign-off  +0.409    0.00      +0.111 n/a       0     84,768      release 1.3 sign-off           
R31  a6712ab    power     n/a       n/a       n/a    n/a       n/a   84,768      reference event, revision 2    
R32  99ce9ae    eco       +0.130    n/a       +0.100 n/a       0     92,545      six-lane trials and outline    
R33  99ce9ae    sign-off  +0.110    0.00      +0.100 n/a       0     92,529      release 1.4 sign-off           
R34  99ce9ae    DRC       n/a       n/a       n/a    n/a       0     92,529      extra DRC rules, six lanes     
R35  8333941    eco       +0.489    n/a       +0.084 n/a       0     88,484      revision 3 trials and outlines 
R36  8333941    sign-off  +0.500    0.00      +0.102 n/a       0     88,468      releases 1.5 and 1.6 sign-off  
R37  e1eaa8f    sign-off  +0.296    0.00      +0.102 n/a       0     88,673      revision 4, releases 1.7, 1.8  
R38  453805c    sign-off  +0.110    0.00      +0.103 n/a       0     95,542      revision 5, releases 1.9, 1.10 
==== ========== ========= ========= ========= ====== ========= ===== =========== ================================

R1 is at six lanes, on the working copy before commit 5534d65 with LANES = 6,
R2 and R3 at four lanes (commit 5534d65), and R4 and R5 at five, run with
LANES = 5 in the working copy on top of that commit. Synthesis
slack is the synthesis tool's estimate by ideal clocks and wire load by
fanout, before any repair.

R13 ran the flow of commit e4e2125 on the RTL of a94e133, and R14 the
working copy of commit c41b03d before the clamps were marked do-not-touch.
Both were judged by sign-off's slack and electrical checks alone. R15 is
the flow of commit c41b03d, whose layout the later commits rebuild unchanged.
R16 is the whole sign-off of the same layout with the bench of commit
33b8755, which catches three more mutants. R17 is ``make signoff`` on a fresh clone of commit 666bcbc, with the own
checks on the same build and the worst paths read from its reports. R18 is the
release: ``make signoff`` and the ``--release`` run on a fresh clone of
commit 384e203. R19 is the kit's DRC with its
extra rules on the same layout; it ran to its end in 5 h 35 min. R20 is
``make signoff`` on a fresh clone of commit b531d30, which adds the proofs
and the sharper bench to the release, with the same layout and figures. R21 reads R18's power run and a run of the
reference event on the same build. R22 holds the clock-tree trials of
release 1.1, each through the routed ECO and a power run, on the RTL of
commit c3add47 with the flow of later commits. R23 is release 1.1: ``make
signoff`` and the ``--release`` run on a fresh clone of commit c31f690.
R24 is ``make ci`` on a fresh clone of commit cf06446, whose layout is
release 1.1's, and then ``make handoff`` of commit 0bb698e on that build:
the timing models written with each gate input timed alone, and the
probes of the hold margin between global and detailed route.
R25 is ``make signoff`` and the ``--release`` run on a fresh clone of
commit b80a7b6 with sign-off command 1.6d, on the same layout, and the
kit's extra DRC rules on it, which found no marker.
R26 holds the first builds of release 1.2 in the working checkout: the flow
of commit 29cd4d8, judged by the sign-off's layout, logic and timing checks,
and that of commit 197586d, judged by a whole sign-off run, the hand-off
read-backs and the own checks.
R27 is release 1.2: ``make signoff``, the ``--release`` run and ``make
handoff`` on a fresh clone of commit 503fae0. R28 is ``make eco`` on a
second fresh clone of the same commit, whose routed DEF equals R27's; its
slack is the flow's own after the ECO.
R29 holds the first builds of revision 2, a change of function in metal
alone on release 1.2's routed database: the edits in the working checkout,
judged by the sign-off's frozen, equivalence and structure checks, and
``make signoff`` on a fresh clone of commit e286a6e, which failed on the
power workload's name alone. R30 is release 1.3: ``make signoff``, the
``--release`` run and ``make rev2_handoff`` on a fresh clone of commit
63e21d1, and the kit's extra DRC rules on revision 2's layout. From R29 on
the cells are those synthesized from revision 2's RTL; the layout holds
release 1.2's cells, and the slack is the sign-off's worst over the modes.
R31 is the reference event's power on revision 2's layout in the working
checkout, with the configuration of commit a6712ab before it was committed.
R32 holds the first synthesis of the six-lane derivative and its layout
trials in the working checkout, each to GDS in a build folder of its own,
which derived its outline, and its first physical sign-off; the slack is
the flow's own after the ECO, with the sources and flow of commit 99ce9ae
before it was committed. R33 is release 1.4, the six-lane derivative:
``make six_signoff``, the ``--release`` run and ``make six_handoff`` on a
fresh clone of commit 99ce9ae, and release 1.3's ``make signoff`` on the
same clone; its cells are the sign-off's count of the derivative's
synthesis. R34 is the kit's extra DRC rules on the derivative's layout in
the working checkout, on a copy of the routed DEF that R33 also built.
R35 holds the event-time trials of revision 2's RTL and of the lane changes
in the simulator, and the first layouts of revision 3 at five and six lanes
in the working checkout, with the sources and flow of commit 8333941 before
it was committed; its slack is the flow's own after the ECO at five lanes.
R36 is releases 1.5 and 1.6: ``make signoff`` and ``make six_signoff`` on a
fresh clone of commit 8333941, and the own and function checks and the
hand-off on the same builds at commit 2746406, and ``.ci/run`` on a fresh
clone of commit 99728f1, which passed in 3,689 s. Its row gives the five-lane
block; the six-lane derivative's setup is +0.391 ns, hold +0.102 ns, and
synthesis 97,703 cells. R37 holds the event-time trials of revision 3's RTL and of
the lane changes in the simulator, a first layout of revision 4 with 16
doublet entries, and releases 1.7 and 1.8: ``make signoff`` and ``make
six_signoff`` in the working checkout at commit e1eaa8f, with the hand-off,
the workload runs' power and the pictures on the same builds, and
``.ci/run`` on a fresh clone of commit 98f3957, which passed in 4,153 s. Its row gives the five-lane block; the six-lane derivative's
setup is +0.135 ns, hold +0.101 ns, and synthesis
99,441 cells. R38 holds the event-time trials of revision 4's RTL and of the
lane changes in the simulator, two layouts of revision 5 whose sign-off
failed (an electrical check on rst_core_n's port buffer, and the rtl check
on reads past the doublet FIFO's last entry), and releases 1.9 and 1.10:
``make signoff`` and ``make six_signoff`` in the working checkout at commit
453805c, with the five-lane hand-off and the landing test's other steps on
the same builds. Its row gives the five-lane block; the derivative's setup
is +0.161 ns, hold +0.097 ns, and synthesis 108,098 cells.
