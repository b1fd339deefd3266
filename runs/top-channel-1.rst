top-channel-1: the channel plan at the top's first global route
===============================================================

After ``base-mr18-1`` the top missed timing at placement by 114 ps and its
first global route overflowed by 515,262 tracks. This record covers the runs
that fixed the first and decided how far the second can be taken without
touching the bank's pins. Every run went from the floorplan through the
first global route at 6 threads (4 where two ran side by side), with the top
netlist of commit ec645aa (44,980 cells; the top RTL is unchanged through
commit 0c229a2) unless the table says otherwise, and with typical-only SRAM
views inside the banks, so every slack is an estimate.

Placed timing: the scan outputs
-------------------------------

The worst placed paths were not functional. Each of the 32 core chains ran
from ``scan_in`` through top flops and then through a bank's chain, so the
bank's own last scan flop drove ``scan_out`` at the north edge, up to 280 um
away, inside the 375 ps port budget of the functional mode::

    Startpoint: u_bank3 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[15] (output port clocked by core_clk)
    slack -114.15

Commit 0c229a2 stitches each chain the other way round: the bank's chain
comes first and the top's flops follow, ordered south to north, so the
chain's last flop lies in the channels nearest the north edge. The
floorplan and scan checks still pass (45 of 45, chain lengths 353 or 354
top flops after each bank chain). The functional paths that were next
(the release scheduler's pick, -40 ps) also came in, because repair no
longer spent its effort on the scan paths. Run ``exp-scan``: placed WNS
+28.4 ps, TNS 0.

Global route: where the overflow is
-----------------------------------

The router's congestion report of ``exp-scan`` (its worst 20,000 gcells),
summed by region of the die:

===========================  ==========  ========
region                       horizontal  vertical
===========================  ==========  ========
south channel                123,884     1,913
row channel                  28,924      196
column channel 1-2, south    13          13,000
over south banks 1 and 2     91          21,961
===========================  ==========  ========

A count of the nets of the placed top that cross the middle of the die
(x = 284 um) with an extent over 20 um gives about 1,200 in the south half
and 860 in the north half: the three request lanes (408 signals), the fill
broadcast (173), the banks' results (8 x 52) and misses (8 x 81), and the
buffer trees that repair built on them. The plan counted 770 tracks in a
12 um channel; the router counts about 300 horizontal tracks in the south
channel once its cells and a 25% adjustment are taken off. The bands of M6
that each bank leaves to the top (2.4 um in each 5.4 um strap pitch) add
about 600 more in each row, so the south half is about a third short.

Runs
----

==================  =======================================  =======  ========  ========
run                 change                                   cells    WNS ps    overflow
==================  =======================================  =======  ========  ========
base-mr18-1         (before)                                 69,415   -114.2    515,262
exp-scan            chains end on top flops                  72,159   +28.4     560,266
exp-band36          and 3.6 um M6 bands in the bank          71,959   +28.8     373,205
exp-band36-it40     and 40 congestion rounds                 71,959   +28.8     373,205
exp-band36-rd       and routability-driven placement at 0.6  77,396   -367.5    357,096
exp-rowcopy         and a lane copy for each bank row (a)    68,829   -235.6    350,284
exp-mx              band36, south row mirrored (MX)          71,011   -207.0    251,123
exp-r0-stage        band36, pipeline stages (b)              79,769   -5.5      445,045
exp-mx-stage        band36, mirrored, stages (b)             79,327   -113.3    267,332
==================  =======================================  =======  ========  ========

Cells and WNS are at placement (SS, scan flops and OCV in, ideal clocks);
the overflow is the router's final table. (a) and (b) were RTL trials that
were not committed: (a) gave each bank row its own copy of the request lane
and fill payload registers (+584 flops); (b) put a second skid buffer
beside the sequencer for each client and a register between the miss
arbiter and the miss FIFO (top synthesis 52,509 cells). The bank views of
``exp-band36`` and the later runs come from the bank of commit fc6911d built
with 3.6 um bands, which routes with +25.7 ps and no new overflow.

What the runs show:

- The 3.6 um bands cut the overflow by a third at no cost in timing, and
  the bank still routes. More congestion rounds change nothing: the route
  settles at the same overflow.
- Routability-driven placement at a lower density spreads the top's loops
  (release scheduler, sequencer) and misses timing by 367 ps.
- A lane copy for each row takes the south channel's horizontal overflow
  down by a quarter, but pulls the sequencer apart and misses by 236 ps.
- Mirroring the south row, so that all 32 bank pin groups face the row
  channel, leaves the south channel to the pins' own logic and cuts the
  overflow to 251,123 with far fewer crowded gcells (5,506 gcell edges short
  of tracks against 58,483), but the request and response loops then cross
  the south row and miss by 207 ps. Pipeline stages across it bring that to
  113 ps and cost 7,500 cells.

Decision
--------

The bank's pins stay as they are (M5, south edge, 0.096 um pitch) and are
frozen now: no feedthrough ports are added. The plan's fallback is taken as
bands of M6 over the banks, which change no pin, at 3.6 um (commit 565b0c6).
The top keeps the upright floorplan and the committed RTL, which meets the
placed target (+28.8 ps against -42 ps). The overflow that remains,
373,205, is open in ``signoff/pending``. The next steps are all inside the
top and need no bank change: the mirrored south row with the top's loops
kept within one channel (the sequencer's admission and the release
scheduler beside the row channel's ports, with registered crossings of the
south row), and a smaller top. Not run: clock tree, detailed routing or any
sign-off step of the top.
