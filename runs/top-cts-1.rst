top-cts-1: the top's first clock tree
=====================================

The top's placed database of ``top-channel-1/exp-band36`` was taken through
the new clock stage (``flow/kvf_top/clock.tcl``, commit 1281cd2) and a global
route, with bank views written from the band-36 bank's tree database
(``4_cts``), one corner a session. The views carry the bank's own insertion
on its clock pin (``max_clock_tree_path`` 233 to 265 ps at SS, 138 to 153 ps
at FF), and the tree builder feeds each bank pin that much earlier than the
top's registers.

The first try kept the functional-mode budget of 375 ps on the scan ports,
and the worst path after the tree ran from ``scan_in[2]`` at the north edge
to ``u_bank0``'s chain input in the south row::

    375.0  934.6 v input external delay
                1254.8   data arrival time
     0.2 1115.8 ^ u_bank0/core_clk (kvf_bank)
                -107.8   slack (VIOLATED)

The scan ports carry nothing in the functional mode, where the tester holds
them, so that mode first budgeted them at the clock edge (commit 1281cd2).
The early sign-off's sdc check refused that (``[0, 0] ns as written at SS
(max above 0)``), so commit 34cff8b went back to 375 ps and fixed the path
instead: each chain now starts with its top flop nearest the scan input,
then goes through the bank's chain, so no bank input is driven straight from
a pin. The table below is the first try; with the fix the same top (run
``exp-head``, bank views from the tree database) places at +5.1 ps and ends
the tree at -64.2 ps, hold +1.5 ps, its worst paths now the request lanes
into the far banks (``u_sequencer.asg_access[1]`` to ``u_bank7``, with the
banks' clock pins fed early by their insertion).

=============  =========  ========  =======  ========  ========
stage          cells      WNS ps    TNS ps   hold ps   overflow
=============  =========  ========  =======  ========  ========
placement      71,959     +28.8     0        -4.4
clock tree     76,625     -8.4      -40      +5.1
global route   76,625     -579.4    -828,951 -73.9     329,344
=============  =========  ========  =======  ========  ========

The repair after the tree added 4,109 hold buffers, most of them on scan
shift links between flops whose clocks are far apart. The project's clock
check (``make check-clock-top``) reads::

    clock kvf_top core_clk: 11306 register clock pins, latency 510.2 to 536.3 ps
    clock kvf_top core_clk: 8 block clock pins, latency 490.3 to 547.8 ps
    clock kvf_top core_clk: insertion 490.3 to 547.8 ps, skew 57.6 ps over registers and macros

The bank pins' latency there includes each bank's own tree (198 to 236 ps
from its view), so the registers inside the banks and the top's registers
meet within 58 ps. The tree is built by the tree builder from the root pin;
the plan's own trunk and H-tree in the row and south channels is not built
yet. The global route's slack and hold follow its overflow (detours), and
no detailed routing was run. Figures rest on typical-only SRAM views and on
views of a bank before routing, so they are estimates.
