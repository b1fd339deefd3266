top-full-6: the plan's clock H-tree and the placer's third draw
=================================================================

The top's clock tree was the tree builder's own. Commit 36f2b57 builds the
plan's tree instead: three buffers down the middle column channel from the
north pin to the row channel, an H to a leaf in the middle of each bank
column, and at each leaf a driver for the column's two bank clock pins and a
tap for the top registers nearest to it. The builder now builds only below
the four taps and the fabric clock. Delay buffers ahead of the taps and the
bank drivers then balance each leaf's mean arrival against the latest, with
the banks' registers counted from their pin plus the mid-range insertion of
the bank's slow view (230 ps). Slacks rest on typical-only SRAM views and are
estimates.

Draws of the placer
-------------------

Every trial ran from the same netlist (commit e3bc083) and floorplan through
the first global route, at four threads. The global placer's draw moves the
overflow far more than any setting tried:

==========================================================  ==============================
trial                                                       overflow, draws 2 / 3 / 4 / 5
==========================================================  ==============================
base                                                        51,422 / 38,213 / 109,154 / 79,218
routability-driven second placement                         51,422 / 38,213 / - / -
sequencer fenced in the south channel and south columns     622,784 / 582,297 / 544,632 / -
sequencer and release scheduler fenced there                205,101 / - / - / -
row channel as a partial blockage (40%)                     64,088 / 59,198 / 103,435 / -
what-if: 100 fill wires a bank left off the banks' pins     72,505 / 16,959 / 67,934 / 64,167
==========================================================  ==============================

The routability-driven option changed nothing. Fences again spread the
fenced unit over its whole region and the overflow grew tenfold, and the
partial blockage pushed cells into the column channels without a gain. The
what-if, which stands for a fill bus sent in two beats, lowered the overflow
on three of four draws, by about a fifth on average, so it is a candidate
RTL change but not a cure on its own. Good draws keep the sequencer in the
south channel and the south column channels, and bad ones put a third of it
in the north column channels. The main build takes draw 3 (38,213).

Runs
----

==============================  ==============  ==============
figure                          top-full-5      top-full-6
==============================  ==============  ==============
placed setup slack              -166.8 ps       -75.9 ps
setup and hold after the tree   -187.8 / +6.5   -137.7 / +5.9 ps
global-route overflow           51,422          37,987
router violations left          8,706           6,369
unrouted nets                   0               0
setup and hold after the route  -371.1 / -17.9  -318.2 / -26.6 ps
clock skew, both levels         69.0 ps         98.6 ps
clock insertion                 451 to 520 ps   452 to 551 ps
SLVT share                      19.8%           19.3%
flat setup / hold (estimated)   -187.8 / +6.5   -169.9 / -11.7 ps
==============================  ==============  ==============

The detailed router stopped after its seventh pass, again reporting that the
route does not close, with most violations over the banks' corners next to
the row channel. Scan shift passes through all 33 chains and the channels
stay at 11.904 um (``make checks-top``).

The sign-off run
----------------

The whole run took 60 minutes at eight jobs::

    signoff run signoff/kvf_top.toml -D rev=base -j 8 --record
    SIGNOFF FAIL kvf_top-base (not signed off): 21 passed; failed: clocks; open: routing, ir, drc,
    lvs, slack, electrical, levels

    fail port_skew/func/SS/core_clk: 0.056685 ns (at most 0.04165),
         u_atm_ingress.u_skid.second_data[124]$_DFFE_PP_/CLK at 0.6241, mean 0.5675;
         49 of 1855 port registers over
    fail setup/func/SS: -0.33445 ns (at least 0), u_sequencer.asg_va[191]$_DFF_P_/QN to
         u_bank4/req_va[191]; 5078 of 29106 endpoints miss
    fail hold/func/FF: -0.016396 ns (at least 0), u_bank2/res_pa[28] to u_port2.result_pa[28]$_DFF_P_/D
    fail shorts: 697 shorts
    fail drop/VDD: 5.7176 % (at most 2), 40 mV at hold36370 (567.783, 7.29)

The H-tree brings a new failure: the port skew. The builder's tree balanced
every register, while the H-tree balances each tap on the mean of all its
registers, and the port registers along the south edge lie under all four
taps. A tap of their own from the foot of the trunk was tried and not
finished: the fan-out search found 28 of the 1,855 port registers that the
sign-off counts, so its balance was wrong and it was taken out again. The
skew over both levels also grew from 69.0 to 98.6 ps. Both stay open
(signoff/pending, kvf_top:clocks).
