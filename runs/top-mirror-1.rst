top-mirror-1: the mirrored south row and the registered release loop
=====================================================================

The top of run top-full-3 (commit 18c9656) overflowed by 195,339 tracks at its
first global route, and its detailed route stopped with 471,141 violations.
This record covers the trials that led to the mirrored south row and to the
RTL change of commit 018591b, and the first detailed route of that top. Each
trial ran from a copy of the flow, from the floorplan or the placement
through the first global route. Results do not depend on the thread count
(the base repeated exactly at four and eight threads), but they move by a
third between netlists and between draws of the global placer, so an idea
was only taken when it held over more than one netlist or draw. Slacks rest
on typical-only SRAM views and are estimates.

What crosses the die
--------------------

With every top cell named under its unit (commit 56c8a74), the router's
guides were cut at x = 212 um, over the middle of the second bank column,
on the base floorplan and the first RTL change (netlist R0, below). 2,415
nets crossed there over the die's height. The largest groups were the banks'
misses on their way to the port holding registers and the arbiter (318,
four banks at 80 bits), the request buses (about 360), the results on their
way to the response units (about 290), the fill bus (163) and the release
scheduler's and sequencer's own logic (about 300). In the south channel the
router had about 24 horizontal tracks a gcell row against a demand of 35,
over the whole middle of the die.

Trials
------

=======  ===========================================================  ==========  ==========  ==========
trial    change (netlist)                                             placed ps   tree ps     overflow
=======  ===========================================================  ==========  ==========  ==========
base     none (18c9656)                                               +29.4       +0.6        195,339
F1       fill payload registers kept in the row channel (18c9656)     -218.1      -150.6      586,815
M1       south row mirrored (18c9656)                                 -251.1      -279.2      87,853
M2       M1, response units and miss FIFO kept in the south channel   -90.5       -138.2      306,767
H1       M1, release loop units and ports fenced in the row channel   -2,436.3
R0       release loop registered, credits registered (R1 RTL)         -19.7       -72.5       224,731
R1       R0 with the south row mirrored                               -148.1      -133.1      171,968
R3m      registered release loop, two-level misses (018591b), M1      -158.3      -210.5      88,855
R3D60    R3m at placement density 0.60                                -178.0      -196.6      60,639
R3S2     R3m, placer seed 2                                           -62.5       -112.0      57,257
R3D60S2  R3D60, placer seed 2                                         -92.4       -150.3      82,367
R3D60S3  R3D60, placer seed 3                                         -119.2      -168.4      67,798
R3D60S4  R3D60, placer seed 4                                         -114.8      -161.1      92,315
R3S2J    R3S2, column channels at half density beside the row ch.     -109.3      -150.3      57,185
=======  ===========================================================  ==========  ==========  ==========

Mirroring the south row (M1, R1, R3m and the rest) puts all eight banks'
pins in the row channel, so the request and fill buses run once instead of
once in each channel, and the router can use the M6 bands of both rows next
to the row channel. It cut the overflow to between a quarter and a half on
each netlist tried. The first RTL change (R0, R1) also registered the bank
credits in the sequencer, which made the credit loop five cycles and left
one bank at 0.8 lookups a cycle, so it was taken out again. Units kept in
fences (F1, M2, H1) either spread the release loop along a channel and
missed timing by far, or pushed the other units out of the channel they
took. Fences that keep only the output FIFOs at their pins, and placing the
port registers over their ports, failed legalisation (120 sites short) and
were not pursued.

R3S2 is the configuration taken: south row mirrored, the RTL of commit
018591b, the placer's seed 2. Its global route overflowed by 57,257 tracks,
with the most crowded gcell edge 8 tracks over. The router found 6 gcell
edges short of free tracks and 181% of what detailed routing can fill at
the tightest place, and judged that such a die mostly closes. For the base
it had found 46,895 such edges and 865%, and judged it unlikely to close.
The router's own lines are kept in the tools' log excerpts.

First detailed route
--------------------

With eight iterations the detailed router went from 90,370 violations after
its first pass to 13,675 after the last, about 10% less each round, against
471,141 for the base. No net was left unrouted and the antenna check found
no violation. Most of what is left is shorts on M6 and M7 and end-of-line
spacing on M2, M4 and M6:

=========================================  ======
violation                                  count
=========================================  ======
short on M6                                2,010
end-of-line keep-out on M2                 1,474
cut spacing on V6                          1,402
short on M7                                1,221
end-of-line keep-out on M6                 1,080
end-of-line keep-out on M4                 943
=========================================  ======

Setup after the route is -322.7 ps and hold -9.3 ps. The worst groups of
paths are inside the release scheduler (``u_release.head`` to ``rel_tag``,
-207.7 ps), from the response unit's delay line into its FIFO (-206.5 ps),
and from the sequencer's assignment registers to the far banks' request pins
(-206.1 ps): the release scheduler and the sequencer are spread over the
channels, and the assignment registers drive all eight banks from one place.

Open
----

The overflow is not zero before detailed routing, and the route does not
close in eight iterations. The main build therefore runs 24 iterations. Setup
misses by about 320 ps after the route. What is left is the size and
spread of the top's own logic: the sequencer (17,492 cells, most of them
writing the 256 slot records) and the release scheduler (7,435) take about
half of the top's cells and spread along the channels, where their internal
wires cross the die.
