top-full-13: the top with the ready gates, laid out and signed off again
=======================================================================

The RTL of commit b6142d9 holds the ready outputs and the bridge's
response from the fall of either reset pin (record tb-bench-6). The top was
synthesised and laid out again from it, with the bank of run bank-full-7
(whose layout rebuilds to the same DEF at four and at eight threads), at
eight threads and the flow of commit 1746138. The p2m top is the ECO of this
layout (record p2m-top-4). Slacks rest on typical-only SRAM views and are
estimates.

Two layouts on the way
----------------------

Any change to the RTL redraws the whole top, because synthesis optimises
across the units. The first netlist with the gates (top-full-12) gave 36,692,
30,203 and 18,178 overflow at the first global route with the placer's
draws 5, 3 and 2, the three that record top-plan-1 compared, where
top-full-11's netlist gives 9,441 with draw 3 (reproduced exactly here). In
draw 2 the completion collector sat in the middle of the south channel
(1,208 of its 2,118 cells, against 107 in top-full-11) beside the release
scheduler, where the extra overflow lay. A fence that held the collector
in the middle column channel raised the overflow to 63,181, since the
fence also keeps every other cell out of its box, and was dropped. Draw 2
routed to 12,198 violations before the router stopped after five rounds.

The sign-off of that layout then failed two checks that the RTL and the
bench had to mend, so it was not finished:

::

    FAIL  crossings    6 of 7 items passed
            fail reset/core_rst_n: core_rst_n to u_atm_ingress.u_skid.head_valid: stage 1 of 2
            (u_atm_ingress.u_skid.head_valid) must feed one flip-flop of its own clock and
            nothing else, and feeds u_atm_ingress.u_skid.head_data[0] ... and 569 more
    FAIL  design       13 of 14 items passed
            fail bench/inside: 5 places where the bench reaches inside the design:
            tb/kvf_tb.sv:640 dut.u_bank0, ...

Synthesis had merged the ready synchronisers' test-mode bypass into the
skid buffers' push logic (an OA222 with the raw pin on two inputs), so the
asynchronous pin reached data flops. The four ready synchronisers now have
no bypass, and in the new netlist ``core_rst_n`` reaches only the ten
synchroniser flops' resets and the main synchroniser's bypass, as it did
before the gates. The bench's hit-latency probe read ``dut.u_bank0`` and was taken
out (record tb-bench-6).

The netlist of commit b6142d9 gave 14,335, 16,528 and 10,380 with draws 5,
3 and 2, and draw 2 stays (flow/kvf_top/setup.tcl).

Flow
----

==============================  ==================  ==================
figure                          top-full-11         top-full-13
==============================  ==================  ==================
cells at synthesis              46,214              48,926
placed setup slack              -44.7 ps            -30.2 ps
setup and hold after the tree   -95.6 / +3.5 ps     -94.9 / +1.0 ps
first global route              -416.2 / -8.9 ps,   -537.9 / -15.5 ps,
                                9,441 tracks        10,380 tracks
after the repair on it          -196.1 / +6.7 ps,   -181.2 / +2.3 ps,
                                13,261 tracks       16,227 tracks
router violations left          417 (14 rounds)     8,106 (5 rounds)
setup and hold after the route  -239.7 / +5.4 ps    -215.7 / -10.4 ps
cells, area                     77,194, 10,214 um2  78,694, 10,300 um2
==============================  ==================  ==================

The router stopped after five rounds because the count fell too slowly
(8,394 to 8,143 over its last 16 passes). Of the 8,096 violations in its
last report, 7,510 lie in the south channel between x = 200 and 400 um,
mostly end-of-line keep-outs and shorts on M2 and M4, the same place as
before (record top-cut-1) but denser: after the repair on the global route
that channel held 16,227 tracks of overflow against 13,261.

Sign-off
--------

The whole sign-off ran with eight jobs and ``--record`` on commit 85175f7,
whose open list did not yet name the parasitics item::

    SIGNOFF FAIL kvf_top-base (not signed off): 22 passed; failed: parasitics; open: routing,
    ir, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The only failure is that item, one open net (``_09517_``, on M1 at
(329.8, 7.2 um)) that the router left in the middle of the south channel;
the open list now names it for the base revision alone, since the p2m
ECO's route closes that net. The whole run was then repeated on the same
layout at commit 880e040, with the open list as it stands::

    SIGNOFF OPEN kvf_top-base (not signed off): 22 passed; open: routing, ir, drc, lvs,
    parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

with the same figures as the first run. The crossing and design checks that failed
top-full-12 pass.

==================================  ===================  ===================
figure                              top-full-11          top-full-13
==================================  ===================  ===================
setup at SS                         -253.5 ps            -225.2 ps
setup at TT                         -19.9 ps             +11.3 ps
output setup at SS                  -235.5 ps            -10.2 ps
                                    (gth_rsp_pa[0])      (atm_req_ready)
hold at SS / FF                     -7.3 / -3.2 ps       -0.9 / -9.8 ps
slew over 0.32 ns at SS             94 pins              71 pins
routing check                       439, 106 shorts,     9,735, 2,338 shorts,
                                    no open net          one open net
LVS                                 77 shorts            301 shorts, one open
DRC markers on the sampled windows  96 in 5 rules        1,055 in 10 rules
static drop, VDD / VSS              6.35% / 5.69%        6.35% / 5.28%
port skew at SS                     40.3 ps              39.9 ps
power                               554.6 mW             553.6 mW
coverage, lines / branches          100% / 99.8%         100% / 99.8%
mutants, all / control              29 / 19             29 / 18
flat setup / hold                   -295.1 / -3.7 ps     -225.1 / -9.9 ps
==================================  ===================  ===================

The output path of ``atm_req_ready`` now runs through the ready gate, and
its pins lie in the crowded middle of the south channel; it misses by
10.2 ps. The gather response FIFO's output path, -235.5 ps at top-full-11,
meets timing in this placement. Flat timing now reads the same worst setup
path as the sign-off, so the 60 ps gap of record top-full-11 does not
appear here.

Project checks on the final database
------------------------------------

The top's scan and SLVT checks now read the final netlist and DEF, as the
bank's do::

    PASS scan kvf_top: 33 of 33 chains shift, 3259 shift clocks, lengths 86 to 3195
    PASS slvt kvf_top: 22.7% SLVT (16280 of 71779 standard cells; LVT 10341, RVT 45158; 77211 fill, decap and tap cells left out), limit 32%
    PASS channels kvf_top: widest gap 11.904 um over 22 gaps around 8 banks, 0 wider than the limit of 12 um

The SLVT share was 15.7% on the placed netlist; the clock-tree and
global-route repairs took it to 22.7%, within the 32% limit, so the flow
needed no change. (On the final database of top-full-12 the same checks
read 21.0% and 33 of 33.)

What was not done
-----------------

- Only the three draws that record top-plan-1 compared were tried for each
  netlist; no other placement setting was changed, and the route's
  congestion in the middle of the south channel stays as record top-cut-1
  describes it.
- The ECO stage still waits for a route that closes, so the final stage
  starts from the detailed route.
