top-full-14: the top placed from the netlist before the ready gates, the gates patched in
========================================================================================

The reset-entry mend (commits c2bd952, bfae319, b6142d9) changed the top's
netlist throughout, since synthesis optimises across the units, and every
placement of the new netlist routed far worse than top-full-11's (record
top-full-13: 8,106 router violations against 417). Here the top is placed
and routed globally from the netlist of the RTL before the mend (the RTL of
commit 37cef33, kept as ``eco/placed.patch``, a reverse patch on ``rtl/``),
with the placer's draw 3, and the mend comes in as a functional patch ahead
of the detailed route. Flow of commit 5195b9a (through the detailed route
that of e549f2d), eight threads, the bank of run bank-full-7 (rebuilt to the
same DEF in bank-full-8). The p2m top is the
ECO of this layout (record p2m-top-5). Slacks rest on typical-only SRAM
views and are estimates.

The placed netlist
------------------

Synthesis of the RTL of commit 37cef33 with today's script gives the same
netlist, byte for byte, as that of commit 54dd487, which top-full-11 was laid
out from, and the flow through the detailed route rebuilt top-full-11's
figures exactly (placed -44.7 ps, 9,441 and 13,261 tracks of overflow, 417
violations, -239.7 / +5.4 ps after the route).

The patch
---------

``scripts/eco_patch.py`` simulates the placed layout's netlist (the flow's
``5_1_grt.v``) and the synthesis netlist of ``rtl/`` with the same random
values at ports, register outputs and macro outputs, through the cells'
Liberty functions. Nineteen endpoints differ or read a register that only the
new netlist has: the six ports ``gth_req_ready``, ``plc_req_ready``,
``atm_req_ready``, ``fill_ready``, ``ahb_hreadyout`` and ``ahb_hresp``, the
``head_valid``, ``second_valid`` and ready registers of the four skid buffers
and ``u_fill_dispatch.fill_accepted``. Their cones were copied down to the
first nets that the layout already has: 44 cells, eight of them the new
synchronisers' flops, and a tie cell of its own for each constant (12). Six
registers keep their cells under the RTL's new names (the skid buffers'
``in_ready`` is ``ready_q``, the bridge's ``hreadyout`` and ``hresp`` are
``ready_q`` and ``resp_q``). 42 cells that then drove nothing were removed.

``flow/kvf_top/patch.tcl`` applies the patch on the global route. Each new
cell starts at the mean place of its loads, and each new flop takes the clock
leaf of the nearest register on the same ungated clock (0.4 to 1.7 um away).
Repairs reach only the 150 nets that the patch made or changed and time only
its 43 endpoints: 32 buffers for slew (the reset now reaches the four pin
groups), 30 cells sized, 2 buffers swapped and 4 hold buffers. Setup repair
stops at a margin of -150 ps, well clear of the worst path elsewhere.

Three ways that were tried first
--------------------------------

All three put the patch on top-full-11's routed database and routed the
changed nets again:

- With the common ECO's repairs on the whole top, hold repair added 1,112
  buffers for two ends and 2,965 nets had to be routed again; the router
  stood at 5,479 violations after four rounds and the run was stopped.
- With repairs held to the patch's nets, the router stopped after five
  rounds at 1,125 violations, setup -240.6 ps, and hold -10.2 ps on a scan
  path whose clock leaf had taken the new synchronisers: a new flop then
  took the leaf of the register it feeds, which can lie far from it.
- With each new flop on its nearest leaf and setup repair at -150 ps, the
  router still stopped after five rounds at 1,016.

In all three the router did not converge round the rerouted nets in the
crowded south channel, where top-full-11's 417 violations stood.

Flow
----

==============================  ==================  ==================
figure                          top-full-11         top-full-14
==============================  ==================  ==================
cells at synthesis              46,214              46,214 placed;
                                                    48,926 of ``rtl/``
placed setup slack              -44.7 ps            -44.7 ps
setup and hold after the tree   -95.6 / +3.5 ps     -95.6 / +3.5 ps
first global route              -416.2 / -8.9 ps,   the same
                                9,441 tracks
after the repair on it          -196.1 / +6.7 ps,   the same
                                13,261 tracks
after the patch                                     -197.1 / +6.8 ps
router violations left          417 (14 rounds)     565 (24 rounds)
setup and hold after the route  -239.7 / +5.4 ps    -211.0 / +3.2 ps
after the ECO                                       290 violations,
                                                    -212.8 / +6.0 ps
cells, area                     77,194, 10,214 um2  77,261, 10,222 um2
==============================  ==================  ==================

The detailed route used all 24 rounds and ended at 565 (its count fell to
474 on the way), and its hold fell to +3.2 ps at ``u_release.head[242]``,
which the patch did not touch. The ECO stage (``flow/kvf_top/eco.tcl``)
pads hold at the 16 ends under 8 ps with 17 buffers, puts a buffer at each
input port that meets logic (two, below), and calls the router twice, each
call going on from the last one's wires with new starts while they gain:
421, then 290 violations. How far a call gets moves by some hundreds: the
first version of this stage, without the port buffers, stopped at 143 after
one call, and one call on a copy of the detailed route ended at 320, and on
a copy of the 421 at 223.

Sign-off
--------

A first whole run on the layout of the first ECO version (143 router
violations) was stopped before its deck check: the electrical check failed
its port-buffer item on two input ports. The patch had hung a new gate on
``gth_req_valid``, whose port buffer the global route's repairs had made a
hold buffer (the patch looks for a port buffer by name), and the patch
stage's repairs had removed the buffer of ``fill_context[53]``, which they
were let touch so that the reset could be buffered. Its other figures: the
routing check 161 violations with 80 shorts, LVS 73 shorts, setup -232.7 ps
at SS, hold -1.7 ps at FF, drop 6.43% / 5.78%.

The whole run of the final layout, with eight jobs and ``--record``, at
commit 5195b9a with the open list's parasitics row taken out::

    SIGNOFF OPEN kvf_top-base (not signed off): 23 passed; open: routing, ir, drc, lvs, slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

The equivalence checks prove the patched netlist equal to the synthesis
netlist of ``rtl/`` and to ``rtl/``; crossings, gate-level simulation and
the bench pass.

==================================  ===================  ===================
figure                              top-full-11          top-full-14
==================================  ===================  ===================
setup at SS                         -253.5 ps            -232.5 ps
setup at TT                         -19.9 ps             +6.5 ps
output setup at SS                  -235.5 ps            -139.7 ps
                                    (gth_rsp_pa[0])      (gth_rsp_pa[0])
hold at SS / FF                     -7.3 / -3.2 ps       +6.1 / -1.5 ps
slew over 0.32 ns at SS             94 pins              79 pins
routing check                       439, 106 shorts,     330, 136 shorts,
                                    no open net          no open net
LVS                                 77 shorts            80 shorts
DRC markers on the sampled windows  96 in 5 rules        98 in 7 rules
parasitics                          pass                 pass
static drop, VDD / VSS              6.35% / 5.69%        6.43% / 5.78%
port skew at SS                     40.3 ps              39.4 ps
power                               554.6 mW             554.6 mW
coverage, lines / branches          100% / 99.8%         100% / 99.8%
mutants, all / control              29 / 19              29 / 18
flat setup / hold                   -295.1 / -3.7 ps     -232.3 / -1.3 ps
==================================  ===================  ===================

Against top-full-11 the router's count, the routing check's total, setup,
hold and slew improved, but the routing check's shorts (136 against 106),
the LVS shorts (80 against 77) and the deck's markers (98 in 7 rules against
96 in 5) are worse, all in the middle of the south channel where the route
does not close, and so is the drop at the landings by 0.08 points, at the
same cell place as before. Those four items stay open here with these
figures.

Project checks on the final database
------------------------------------

::

    PASS scan kvf_top: 33 of 33 chains shift, 3259 shift clocks, lengths 86 to 3195
    PASS slvt kvf_top: 22.2% SLVT (15615 of 70344 standard cells; LVT 11477, RVT 43252; 79903 fill, decap and tap cells left out), limit 32%
    PASS channels kvf_top: widest gap 11.904 um over 22 gaps around 8 banks, 0 wider than the limit of 12 um
    FAIL flat func slow: setup worst -232.3 ps (crossing a bank boundary -101.6 ps)
    FAIL flat func fast: hold worst -1.3 ps (crossing a bank boundary 33.2 ps)

The flat check's worst crossing is now ``u_sequencer.asg_va[6]`` into
``u_bank7``'s drop-off register (-101.6 ps, -37.5 ps at top-full-13).

What was not done
-----------------

- The route's end count, and with it the shorts and the deck's markers,
  moves by some hundreds from one router call to the next; no other
  sequence of calls, seed or placement was tried, for want of time for a
  further whole sign-off of both tops.
- The patch looks for an input port's buffer by its name, and the patch
  stage frees port buffers for all of its repairs rather than for the
  electrical repair alone; the ECO stage mends what that left.
- Whether the drop's 0.08 points come from the new cells in the middle
  column channel or from the workload's activity was not looked into.
