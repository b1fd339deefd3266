top-full-15: the base top's ECO with further router calls on new seeds
=====================================================================

Run top-full-14's layout (the top placed from the netlist before the ready
gates, the gates patched in ahead of the detailed route) with one change in
its ECO stage: after the router's two calls, further calls with new seeds,
each kept only if it leaves neither more violations nor more shorts than the
best so far, and taken back otherwise, wires and all. Flow of commit
d3417ba, eight threads, the bank of run bank-full-7 (rebuilt to the same DEF
in bank-full-8); ``make top-eco`` redid only the ECO stage, and everything
before it is top-full-14's. The p2m top is the ECO of this layout (record
p2m-top-6). Slacks rest on typical-only SRAM views and are estimates.

Why further calls
-----------------

At top-full-14 the route's shorts (136), the LVS shorts (80) and the deck's
markers (98 in 7 rules) were worse than top-full-11's (106, 77 and 96 in 5).
All of the router's 290 violations lay below y = 30 um between x = 240 and
280 um, just above the client pins of the south edge (M5 pins at 0.48 um
pitch, ``plc_rsp_*`` and ``atm_req_*``), where the router reported more nets
than tracks. The sign-off's deck windows sit on the routing check's
violations, so all three items follow the route's end count. Five things
were tried on copies of top-full-14's ECO database at four threads, each one
router session:

======================================================  =====================
what                                                    violations / shorts
======================================================  =====================
top-full-14's ECO database                              290 / 136
the router's own mending of the markers (one call)      283 / 135
all 290 violations' nets unrouted, global and detailed  2,599 / 614
route again
one further call, seed 7                                254 / 106
one further call, seed 0, the router's higher effort    136 / 94
the same, then seed 7                                   105 / 69
seeds 7, 11 and 13 in turn, each kept only if no worse  254 / 106, then
                                                        101 / 77, then
                                                        101 / 77 (taken back)
======================================================  =====================

The router's higher effort gave the same count as its normal effort with the
same seed (254 / 106 for seed 7), so the effort setting did not change the
route here; the seed decides how far a call that goes on from the last
call's wires gets. Unrouting the
violations' nets threw away wires that had nearly closed. The ECO stage now
calls the router with seeds 7, 11, 13, 17, 19 and 23 after its two calls,
each call in a trial that is taken back if it leaves more violations or more
shorts (``kvf_route_trials``; the router's own trials through a hook in
``tools/``).

Flow
----

==============================  ==================  ==================
figure                          top-full-14         top-full-15
==============================  ==================  ==================
router violations, ECO's calls  421, 290            421, 290
seed 7                                              211 / 118 shorts, kept
seed 11                                             203 / 113, kept
seed 13                                             202 / 104, kept
seed 17                                             150 / 85, kept
seeds 19 and 23                                     150 / 85 each, taken
                                                    back
setup and hold after the ECO    -212.8 / +6.0 ps    -215.6 / +6.0 ps
cells, area                     77,261, 10,222 um2  the same
==============================  ==================  ==================

At eight threads the seeds did not give the four-thread trials' counts: the
router's path depends on the thread count, and the flow's count is pinned
at eight.

Sign-off
--------

The whole run, with seven jobs and ``--record``, at commit d3417ba::

    SIGNOFF OPEN kvf_top-base (not signed off): 23 passed; open: routing, ir, drc, lvs, slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ===================  ===================  ===================
figure                              top-full-11          top-full-14          top-full-15
==================================  ===================  ===================  ===================
router violations where it stops    417                  290                  150
routing check                       439, 106 shorts,     330, 136 shorts,     160, 85 shorts,
                                    no open net          no open net          no open net
LVS                                 77 shorts            80 shorts            74 shorts
DRC markers on the sampled windows  96 in 5 rules        98 in 7 rules        77 in 6 rules
parasitics                          pass                 pass                 pass
setup at SS                         -253.5 ps            -232.5 ps            -235.2 ps
setup at TT                         -19.9 ps             +6.5 ps              +5.3 ps
output setup at SS                  -235.5 ps            -139.7 ps            -138.5 ps
hold at SS / FF                     -7.3 / -3.2 ps       +6.1 / -1.5 ps       +6.4 / -2.5 ps
slew over 0.32 ns at SS             94 pins              79 pins              80 pins
static drop, VDD / VSS              6.35% / 5.69%        6.43% / 5.78%        6.43% / 5.78%
port skew at SS                     40.3 ps              39.4 ps              39.5 ps
power                               554.6 mW             554.6 mW             554.6 mW
coverage, lines / branches          100% / 99.8%         100% / 99.8%         100% / 99.8%
mutants, all / control              29 / 19              29 / 18              29 / 18
flat setup / hold                   -295.1 / -3.7 ps     -232.3 / -1.3 ps     -235.0 / -3.2 ps
==================================  ===================  ===================  ===================

The deck's markers: V1 corner spacing 59, M4 spacing 8, M6 spacing 4, V6
spacing 4, M3 corner spacing 1 and V4 spacing 1; 59 V1 markers as at
top-full-14. The M3 corner marker lies on the one M3 corner-spacing
violation that the routing check lists (nets ``net17587`` and ``net70172``
at 266.2, 3.9 um). The deck thus names six rules, one more than at
top-full-11, with 19 markers fewer.

Against top-full-11 every item of the route, LVS and the deck has fewer
violations, shorts or markers. Setup, hold and slew stay better than there.
The drop at the landings is as at top-full-14, 0.08 points worse than
top-full-11's at the same cell place; the route does not change it, and its
cause was not looked into.

Project checks on the final database
------------------------------------

::

    PASS scan kvf_top: 33 of 33 chains shift, 3259 shift clocks, lengths 86 to 3195
    PASS slvt kvf_top: 22.2% SLVT (15615 of 70346 standard cells; LVT 11477, RVT 43254; 79901 fill, decap and tap cells left out), limit 32%
    PASS channels kvf_top: widest gap 11.904 um over 22 gaps around 8 banks, 0 wider than the limit of 12 um
    FAIL flat func slow: setup worst -235.0 ps (crossing a bank boundary -101.6 ps)
    FAIL flat func fast: hold worst -3.2 ps (crossing a bank boundary 33.2 ps)

What was not done
-----------------

- The router's path depends on the thread count; the seeds were chosen on
  four-thread trials and not drawn again at eight.
- In the p2m ECO no seed moved the count (record p2m-top-6), so its six
  trial calls are time spent for nothing there; the trials do not stop when a
  call leaves exactly the best counts.
- The drop's 0.08 points against top-full-11 were not looked into.
