top-struct-1: where the top's global-route overflow comes from
===============================================================

The whole flow was rebuilt from a clean build folder at commit 8816a89 (top
netlist and RTL as in ``top-cts-1``). The top placed at +7.8 ps, ended the
tree at -62.5 ps setup and +3.9 ps hold, and its first global route
overflowed by 338,722 (M6 106,400, M7 79,043, M2 63,004, M4 62,826). This
record covers the trials that followed, each from the same floorplan through
the first global route at four to six threads, the open items they leave,
and the first detailed route of the top. Slacks rest on typical-only SRAM
views and are estimates.

What crosses the middle
-----------------------

The router's guides were cut at x = 220 um, over the second bank column, and
each net with a horizontal guide there was traced through buffers and logic to
the registers that drive and take it:

=====================  =====
place of the guide     nets
=====================  =====
south channel          722
M6 bands, south row    799
row channel            633
M6 bands, north row    377
=====================  =====

Of the 1,511 nets in the south half, 404 are the request lanes from the
sequencer's payload registers to the banks and 177 the fill payload; these
cross once, as the plan has them. The rest are not in the plan's count: 220
are bank outputs on their way to port registers that placement put far from
their banks (the ports of the north banks sit between y = 7 and 95 um, in the
south half), 124 feed the port registers, about 100 belong to the miss
arbiter, about 150 to the response units and about 130 to the loops between
the release scheduler and the sequencer. The M6 bands over the south row are
nearly full, so the south channel takes the rest, about twice its tracks.

Trials
------

=================  ==========================================  =========  ==========  ==========
trial              change                                      placed ps  tree ps     overflow
=================  ==========================================  =========  ==========  ==========
(base)             none                                        +7.8       -62.5       338,722
exp-rowunits       response, fill, release and completion      -430.9     -530.3      1,236,091
                   units kept in the row channel
exp-rowunits2      fill, release and completion units only     -386.9
exp-pins           south pins spread at 0.528 um over the edge -449.7
exp-ports          each bank port kept beside its bank         -1,203.9
exp-nohold         no hold repair after the tree               +7.8       -62.5       335,303
exp-upper          reserve of 0.1 on M6 and M7, base tree                             217,967
exp-density        that, and placement density 0.6             -72.7      -111.0      238,541
exp-padding        that, and one site of padding a cell        -334.3     -373.5      205,622
exp-tail           that, and chains ending near scan_out       +45.1      -7.0        198,043
=================  ==========================================  =========  ==========  ==========

The worst paths of the failed trials are one-cycle loops between units that
the plan places apart: the pin's ``atm_rsp_ready`` into the response FIFO's
output register (exp-rowunits), the release scheduler's offer into the
sequencer's window (``u_release.offer`` to ``u_sequencer.used``,
exp-rowunits2), and a bank port's credit return into the same window
(``u_port3.credit_return`` to ``u_sequencer.used``, exp-ports). Timing-driven
placement keeps these loops together in the middle of the south half, and
their wires are what overflows there. Spreading the cells (exp-density,
exp-padding) lengthens the wires and gains little. Hold repair is not the
cause: its 5,046 buffers sit mostly on the south pins' paths into the ingress
and fill registers, whose clocks arrive up to 74 ps after the mean arrival
that the input budgets count from, and leaving them out changed the overflow
by 1%.

One more trial widened the bank's M6 bands from 3.6 to 4.2 um (top of
commit 6edfce9, build ``exp-band42``). The bank still routes with no
violation (+21.0 ps, +13.2 ps hold), but the top's global route overflowed
more, 297,270, with 81,638 cells and -635.5 ps, against 232,368 with 3.6 um
bands on the same RTL, so the bands stay at 3.6 um.

Two changes were taken (commit 98d018a): the upper layers keep the
bank's reserve of 0.1, since the buses there are long and straight with few
pins, and each chain through a bank ends on the free flop nearest its
``scan_out`` pin (exp-tail). The worst path after the tree was the chain's
last flop driving ``scan_out[0]`` across the die inside the functional
mode's 375 ps budget; with the change it is a client link's ready output.

First detailed route
--------------------

The base global route was given to the detailed router (``detail.tcl``, 6
threads). It counted 1,168,862 violations after its first pass and 467,343
after the second, then stopped, reporting that 70,615 nets met in far more
places than its rounds can part. The top therefore has a routed database and
a GDS only as a record of its faults, not as a candidate for sign-off.

Open
----

Placement settings cannot bring the overflow to zero. The next step is in
the top's RTL: registered crossings on the loops above (credit return and
release into the sequencer's window, the miss arbiter's take), so that each
bank's port registers can stand beside their bank, and a miss arbiter and
result path that combine the banks of one half before they cross the
middle. That changes the top's cycle timing at its bank interfaces, so it
needs the design review's treatment before RTL freeze, which is therefore
not declared.
