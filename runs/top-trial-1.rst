top-trial-1: the top's first global route
=========================================

The top's floorplan, grid, scan stitching, placement and a first global route
were run on a trial synthesis of the top RTL as it stood in the working tree
(not yet committed), with the banks as the abstract of ``bank-trial-1``
(LEF from its floorplan, timing views of the placed bank at each corner)::

    make top-grt top-congestion BANK_NETLIST=<bank trial> TOP_NETLIST=<top trial>

Floorplan
---------

The die is 547.968 x 273.984 um, exactly twice as wide as tall. The banks
stand upright in two rows of four at a column pitch of 139.968 um (729 tracks
of 0.192 um, so every column sees the bank pins and the top's M7 straps at
the same offsets), flush with the west, east and north edges. The three
channels between columns in each row are 11.904 um wide, and the row and
south channels 11.982 um. The channels hold 20,368 um2 of rows. The 910 wide
pins run on M5 along the south edge in the pin order, and the 165 register,
clock, reset and test pins on M7 at the north edge over the middle two north
banks, with ``core_clk`` at x = 274.000 over the channel between columns 1
and 2. ``make top-check`` passes all 44 checks, the 33 chains included (32 of
them through a bank's chain).

Results
-------

The trial netlist has 79,421 cells (17,060 registers) and places at 106,749
cells and 14,673 um2, which fills 72% of the channel rows. The plan counts on
30,000 cells and about 7,000 um2, and the limit of the top is 60,000 cells.
After placement WNS is -341 ps (TNS -297,723 ps), on a path inside the
release scheduler (``u_release.offer_bank[226]`` to ``offer_bank[182]``),
which needs 1,174 ps.

The global route does not close. The router's table::

    Layer   Resource   Demand    Usage
    M2      571156     709359   124.20%
    M3      710043     544479    76.68%
    M4      577612     713523   123.53%
    M5      527649     357407    67.74%
    M6      373930     557250   149.03%
    M7     2520019    1033027    40.99%
    Total  5280409    3915045    74.14%   overflow 960985

Of the 20,000 worst gcells in the report, 6,552 are horizontal in the south
channel (100,915 tracks over), 3,383 horizontal in the row channel (51,377)
and 9,370 vertical in the column channels (59,269), mostly between columns 0
and 1 and between 2 and 3, where the buses climb from the south channel to
the row channel. M7 over the banks is 41% used. The picture
``top-trial-1-congestion.png`` (drawn by ``scripts/congestion_map.py`` from
the router's report) shows it: yellow is up to twice a gcell's capacity, red
beyond, magenta more than twice.

Diagnosis
---------

The horizontal layers of the channels are the limit, not M7 over the banks.
The channels are 72% full of cells, so the cells' own wiring takes much of
M2 and M4 there, and the buses get less than the 770 tracks that the plan
counts per channel. Two causes stand out: the top's size, more than twice the
plan, and the lack of any horizontal route outside the channels.

Next, and not yet run: the plan's fallback of horizontal top wiring on M6
over the banks, which the banks can spare (the bank used 29% of its M6 in
``bank-trial-1``), judged at global route on the same netlists; and the
top's size, which is a question for its RTL. Figures here rest on RTL that
is still changing and on typical-only macro views, so they are estimates.
