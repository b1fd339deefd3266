top-full-7: port registers on taps of their own
================================================

Run top-full-6 failed the sign-off's port skew with the plan's H-tree:
56.7 ps against 41.65 at SS. Each of the four taps was balanced on the mean
arrival of all its registers, and the port registers under tap 2 came
38 ps later than the rest (570 ps against 532 ps at the tree, estimated).
Commit a102458 changes the clock stage in three ways:

- The port registers are found by the timer, as the endpoints of paths from
  the data inputs and the startpoints of paths to the data outputs (1,876 of
  the core clock's registers). A first try had matched only 28 of them,
  because the database escapes the brackets in names that the timer gives
  plain.
- Each leaf drives a third buffer, the port tap, which drops over the south
  bank to the middle of the south channel, where most port registers stand.
  The tree builder builds below it as below the other taps.
- The delay chains ahead of the taps and bank drivers are measured after
  they are built and sized again. A BUFx4 in a chain adds about 26 ps at SS,
  not the 15 ps assumed before, so top-full-6 had overshot its balance.

Slacks rest on typical-only SRAM views and are estimates.

Trials at the tree
------------------

All from the placement of top-full-6 (commit 36f2b57, draw 3), through the
first global route at four threads:

==============================================  ==============  ==============  ===========
trial                                           port skew,      setup after     overflow
                                                tree (est.)     the tree
==============================================  ==============  ==============  ===========
top-full-6 (taps balanced on all registers)     35.7 ps         -137.7 ps       37,987
port taps at the leaves, chains of 15 ps steps  54.9 ps         -145.1 ps       -
port taps at the leaves, chains measured        19.6 ps         -139.5 ps       62,019
port taps in the south channel, measured        12.7 ps         -117.8 ps       57,080
==============================================  ==============  ==============  ===========

The overflow moved with the tree as it moves with any change, so draws 2, 4
and 5 were run with the last tree too: 51,136, 112,223 and 70,848, against
51,422, 109,154 and 79,218 with the old tree. The tree does not change the
route's demand, and the main build kept draw 3.

Two what-ifs on the same netlist, judged over draws 2 to 5, tested the RTL
changes that top-full-6 had named. With the upper half of both the fill and
the miss buses taken off the banks' pins (two beats each, 119 pins a bank)
the overflow was 83,803 / 74,230 / 59,376 / 71,704, no better than the
netlist as it is. With every rail via stack taken out of the row channel
(8,436 vias, standing for a sparser grid there) it was 82,287 / 68,923 /
74,323 on draws 2, 3 and 5, no better either. Neither was pursued.

The run
-------

``make top-gds`` at commit a102458, eight threads:

==============================  ==============  ==============
figure                          top-full-6      top-full-7
==============================  ==============  ==============
placed setup slack              -75.9 ps        -75.9 ps
setup and hold after the tree   -137.7 / +5.9   -117.8 / +2.1 ps
global-route overflow           37,987          57,080
router violations left          6,369           22,306
setup and hold after the route  -318.2 / -26.6  -410.1 / -14.6 ps
clock skew, both levels         98.6 ps         67.4 ps
clock insertion                 452 to 551 ps   540 to 607 ps
flat setup / hold (estimated)   -169.9 / -11.7  -119.2 / -1.3 ps
==============================  ==============  ==============

The detailed router stopped after nine rounds with 22,306 violations,
reporting that the route does not close, most over the banks next to the
row channel on M6 and M7. The ECO stage made it worse (273,239) and was
not taken. Scan shift passes in all 33 chains, SLVT is 19.3% and the
channels stay at 11.904 um (``make checks-top``).

The sign-off run
----------------

::

    signoff run signoff/kvf_top.toml -D rev=base -j 8 --record
    SIGNOFF OPEN kvf_top-base (not signed off): 21 passed; open: routing, ir, drc, lvs, slack,
    clocks, electrical, levels

    fail port_skew/func/SS/core_clk: 0.04457 ns (at most 0.04165),
         u_atm_ingress.u_skid.head_data[33]$_DFFE_PP_/CLK at 0.6835, mean 0.6389;
         6 of 1855 port registers over
    fail port_skew/func/TT/core_clk: 0.045088 ns (at most 0.04165), 14 of 1855 port registers over
    fail setup/func/SS: -0.41885 ns (at least 0), u_port1.complete_slot[2]$_DFF_P_/QN to
         u_completion.done[14]$_SDFF_PP0_/D; 5719 of 29106 endpoints miss
    fail drop/VDD: 4.7929 % (at most 2), 33.5 mV at clkbuf_5_2__f_clk_tap_1_net (270.648, 142.83)

The port skew fell from 56.7 to 44.6 ps at SS, with 6 port registers over
instead of 49. At the tree the port registers lay within 12.7 ps of their
mean. The late ones after routing are skid and FIFO registers that the
placer had drawn up the middle column channel towards the sequencer (at
288.2, 105.6 um, for one), 50 ps later than the rest. Their leaf nets run
through the junction of the column and row channels, where the route was
most crowded, so the router's detours lengthened them. The clocks check
stays open with the route (signoff/pending, kvf_top:clocks).
