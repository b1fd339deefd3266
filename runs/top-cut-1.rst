top-cut-1: what crosses the middle of the south channel
========================================================

The first global route of run top-full-9 (commit edf8c2b) overflows by
9,981 tracks, 6,692 of them horizontal in the south channel between x =
150 and 350 um, and the detailed route stops with 4,455 violations, its
worst places at (265, 1.5 to 4.3) and (297, 7 to 11) um. The router's own
summary puts the tightest gcell at (231.4, 14.8) um, just over the south
row's edge, where the wires that leave the channel climb onto the first M6
band of the bank below them. This record counts what has to cross the
channel there, from the placed and globally routed database of top-full-9.
Nothing was changed or rerun for it.

Demand against capacity
-----------------------

A net whose every pin lies in the south channel (y below 12 um) and whose
pins lie on both sides of a vertical cut must cross that cut, in the
channel or over the bank beside it. At each cut, with the driver and loads
of the 41 largest groups traced through buffers and inverters to their
units (the rest are groups of one to four nets, mostly from cells at unit
borders):

=====  =====  ========  =========  ==========  ==========  =========  ===========  =======
cut x  nets   inside    inside     sequencer   release to  responses  requests     smaller
(um)          release   sequencer  to release  completion  to pins    and ingress  groups
=====  =====  ========  =========  ==========  ==========  =========  ===========  =======
150    397    101       118        38          13          43         56           28
200    697    268       135        20          68          42         79           85
250    744    269       121        2           11          57         36           248
300    666    209       106        0           8           74         47           222
350    636    190       131        34          37          89         44           111
400    447    128       86         43          23          119        9            39
=====  =====  ========  =========  ==========  ==========  =========  ===========  =======

The channel is 11.226 um tall, and the
router gives it about 21 horizontal tracks in each 0.57 um row of gcells on
M2, M4 and M6 together after its adjustments, about 410 tracks across the
channel. At x = 250 um the long nets alone ask for 744, so more than 330 of
them must leave the channel for the M6 bands over the south row, and every
one comes back down to a cell in the channel at each repeater. The bands
nearest the channel fill first, which is where the router reads its
tightest gcell.

Cause
-----

More than a third of what crosses at x = 250 um (269 of 744 nets) is the
release scheduler's own logic, and a sixth (121) the sequencer's. Both are
placed along the middle of the south channel (the release scheduler's
centroid at (268, 17) um, 4,243 of its 6,977 placed cells between x = 200
and 420 um). The release scheduler reads every slot's done bit, client,
tag and bank, 256 slots of 14 bits from the sequencer's slot records,
folds them into each queue's head and then into one pick a client. In a
channel 11 um tall a unit of about 1,000 um2 stretches over more than 100
um, so the wires that gather the 32 heads into each client's pick run
along the channel and cross its middle. Moving logic between the two
modules does not change this, since the flow places the flat netlist. What
would change it is a smaller gather (fewer or narrower heads) or slot
records that sit beside the banks, and the second changes the bank's
frozen pins.

The trials of records top-mirror-1, top-plan-1 and top-ir-1 (density
ceilings, fences, the bank ports held to their banks, routability-driven
placement, long nets on the upper layers, the release pick over two
registers) each moved this demand but did not lower it below the channel's
capacity, which is why none of them closed the route.

Not done
--------

No trial was run on this count. The count reads pin positions at global
route, not the router's wires, and the capacity is taken from the
congestion report's gcell capacities in the channel's middle.
