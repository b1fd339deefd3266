First synthesis of both levels
==============================

Both levels were synthesized at full size (``MERGE_REGS`` = 16) from a clean export of commit
a0d74fe, with the repository's synthesis script at the slow corner (SS, LVT and RVT) and the
functional constraints. The top is built with ``kvf_bank`` as a black box, so its figures count
only the top's own logic. Slack is the synthesis estimate of the layout (wires, clock tree and
port buffers), not a timing run. Hold, overflow and DRC do not exist at this stage and are left
empty in the table. The SRAM macros have typical-only views, so every figure that rests on them is
an estimate.

Results
-------

=======================  ==========  ==========
Figure                   kvf_bank    kvf_top
=======================  ==========  ==========
Cells                    30,310      80,190
Macros                   7           8 banks
Flops                    9,459       17,061
Clock gates              48          0
Buffers and ties         6           419
Other logic cells        20,790      62,702
Standard-cell area       4,845.5 um2 11,479.2 um2
Macro area               3,852.6 um2 (banks)
SLVT share               0%          0%
Estimated setup slack    +1 ps       -25 ps
=======================  ==========  ==========

Every flop maps to a DFFHQN size, apart from the four DFFASRHQNx1 of the two reset synchronisers
at the top, so every other flop has an SDFH twin for the scan swap. The 48 clock gates that the
bank's RTL instantiates are kept. The bank's latest path runs inside the replay engine
(``u_replay.eng_reg`` to ``u_replay.limit``), and the top's runs inside the release scheduler
(``u_release.offer_valid[0]`` to ``u_release.offer_valid[17]``). A trial of the top with SLVT
allowed as well still missed by 30 ps, with 13.6% of its cells in SLVT, so that miss lies in the
release scheduler's logic rather than in the choice of cells, and both levels stay on LVT and RVT.

Merge registers
---------------

The bank was also synthesized at ``MERGE_REGS`` = 12 and 20 from the same commit, only to size
the parameter.

================  ========  ==========  ===============
``MERGE_REGS``    Cells     Flops       Estimated slack
================  ========  ==========  ===============
12                26,382    8,155       +3 ps
16                30,310    9,459       +1 ps
20                33,342    10,769      +16 ps
================  ========  ==========  ===============

A merge register costs about 760 to 980 cells, fewer than the 1,200 of the plan. The bank stays
under 35,000 cells over the whole range, so 20 comes nearest (33,342 cells, 1,658 short).

Size of the top
---------------

The top's own logic is 80,190 cells against the plan's 30,000, and 11,479 um2 of cells against
about 7,000 um2. The size check allows 1.5 times the locked 60,000, which is 90,000, so the
margin is under 10,000 cells before scan and repair. The queue sequencer alone is about 18,000
cells (4,020 flops). A path from the ``miss_ready`` pin (460 ps budget) fans out to 93 enables of
the miss FIFO, which the timing of the netlist before buffering misses by 180 ps.

Early sign-off
--------------

``signoff run ... --early`` on each netlist gives SIGNOFF PARTIAL for the bank, with lock, sdc,
constrained and exceptions passing in both modes (20,510 timed endpoints). The top gives SIGNOFF
FAIL. The layout writes the bank's slow and fast timing views but no typical one, which the top's
TT corner needs. The first run timed the bank with no arcs at any corner, so 480 register inputs
behind the banks' outputs counted as unconstrained while sdc and exceptions passed (10 exceptions,
424 excepted endpoints). Once the slow and fast views stood in the build folder, the run stopped
on the missing typical file instead.

To confirm the cause, the top's early run was repeated in a scratch copy with the slow view
standing in for the typical one. Constrained then passed with 40,514 timed endpoints, and sdc
failed only because a typical view equal to the slow one reads as typical-only and asks for the
10% derate on the banks. A real typical view from the layout is needed at the top.

Not checked here: timing after placement, hold, and the top's paths into and out of the banks.

Resynthesis at commit 65a6405
-----------------------------

``MERGE_REGS`` was then set to 20, and the RTL of both levels grew and shrank with later fixes.
At commit 65a6405 the bank has 36,580 cells (11,963 flops, 60 clock gates, 6,021.5 um2 of cells)
and meets the clock by 0 ps, and the top's own logic has fallen to 44,980 cells (11,399 flops,
7,000.7 um2) and meets it by 1 ps, both by the synthesis estimate.

================  ========  ==========  ===============
``MERGE_REGS``    Cells     Flops       Estimated slack
================  ========  ==========  ===============
18                34,840    11,309      +6 ps
19                35,841    11,636      +2 ps
20                36,580    11,963      0 ps
================  ========  ==========  ===============

At this commit 18 comes nearest 35,000 cells a bank (160 under), and 20 is 1,580 over.
