bank-trial-1: the bank floorplan on a trial netlist
===================================================

The bank's floorplan, grid, scan, placement, tree and routing were run end to
end on a trial synthesis of the bank RTL as it stood in the working tree
(not yet committed), with the synthesis script of ``tools/`` and the layout
constraints ``constraints/kvf_bank.flow.sdc``. The trial netlist has 30,377
cells, 9,459 of them registers (all swapped to scan flops), and 8,693 um2 with
the macros. The macros have typical views only, so every slack here is an
estimate. Command::

    make bank-route bank-abstract BANK_NETLIST=<trial netlist>

Floorplan
---------

The outline is 128.064 x 125.010 um, a core of 125.874 x 122.850 um inside a
1.08 um margin. The context macro stands against the east edge in MX, so its
address pins sit at its south end near the ingress registers and its read
data at the north end. The two translation ways stand against the west edge,
xlt 0 in MY and xlt 1 in R180, so their address pins meet in the middle of the
column. The four slot macros stand along the north edge in two facing pairs
with a 12 um gap between the pins of each pair.

Two faults of the first runs on a stand-in netlist were mended before this
run. Flipped macros (MX, R180) were placed exactly on the 0.048 um grid,
which left their M4 pins off the tracks, and the router found no access point
for 406 pins: ``place_macro`` now moves each macro onto its tracks.
The two ways then stood 0.024 um apart, which broke M4 spacing between their
obstructions; they now stand 0.192 um apart.

Results
-------

=========  ======  ========  ========  =======  ========  =====
stage      cells   area um2  WNS ps    TNS ps   hold ps   notes
=========  ======  ========  ========  =======  ========  =====
place      35,264  5,768.8   47.0      0        -10.7     ideal clock
cts        37,277  6,006.6   19.1      0        6.8
grt        38,014  6,083.2   9.9       0        6.9       overflow 26 (M6)
route      38,014  6,083.2   18.1      0        6.1       0 violations, extracted
=========  ======  ========  ========  =======  ========  =====

Partition utilization (cells and taps over the core less macros and halos,
10,475 um2) is 55.1% after placement and 58.1% after routing, against 59.3%
for base (64% / 1.08). With macros counted it is 64.8%. The clock tree has
237 to 267 ps of insertion and 29.5 ps of skew. Global routing used 21 to 32%
of M2 to M6, so the bank has room under its own M6.

``make bank-check`` passes all 42 checks on the placed and on the routed
bank. Not run: sign-off and the drop analysis. The trial RTL is not the frozen design, so the outline is not
resized on it; that waits for the first committed netlist.
