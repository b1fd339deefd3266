top-full-4: both levels rebuilt with the mirrored top, and their sign-off runs
==============================================================================

Both levels were built again from their netlists at commit 7eae150 (the bank
unchanged, the top with the registered release loop, the two-level miss
arbiter and the mirrored south row), at eight threads, and each was given a
whole sign-off run with ``--record``, the bank first (run bank-full-5) and
then the top. The top's final stage then read the detailed route, as from
commit 4f52301 (below). Slacks rest on typical-only SRAM views and are
estimates.

The bank
--------

The bank's flow gave the same database as in bank-full-4 (43,253 cells,
+32.8 ps setup and +12.7 ps hold after its final stage, no router
violation), and its sign-off run the same result::

    signoff run signoff/kvf_bank.toml -D rev=base -j 10 --record
    SIGNOFF OPEN kvf_bank-base (not signed off): 26 passed; open: ir; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults, record

The bench figures that the run records changed with the top's RTL: the
random-bank rate is 2.64 a cycle and the one-queue rate 2.0 (L = 12), and
the workload holds 3.0.

The top's layout
----------------

==============================  ==============  ==============
figure                          top-full-3      top-full-4
==============================  ==============  ==============
cells at synthesis              44,927          49,813
placed setup slack              +29.4 ps        -62.5 ps
setup and hold after the tree   +0.6 / +5.4 ps  -112.0 / +5.2 ps
global-route overflow           195,339         57,257
router violations left          471,141         13,675
unrouted nets                   2               0
setup and hold after the route  -346.1 / -9.0   -322.7 / -9.3 ps
clock skew, both levels         74.0 ps         74.2 ps
SLVT share                      25.7%           19.7%
==============================  ==============  ==============

The detailed router reached 13,675 violations after its seventh iteration and
then stopped, reporting that the route does not close, with the flow's
limit at 24 iterations. A copy of the same route, run with wires allowed off
the tracks and a time limit of 25 minutes, went on through 19 rounds to
12,231 (setup -320.0 ps, hold -8.5 ps). The router then judged that at that
pace it would need more than four hours more, and that most of the
violations lie over ``u_bank5``, where the wires over the block crowd. The rest of the route is
therefore bound by the overflow, not by the router's iterations.

The ECO stage, run as the bank runs it, made the top worse. Timed on
extracted wires that touch other nets, its electrical repair inserted 9,544
buffers, its hold repair 812, 24,155 nets were routed again, and the
detailed router stopped with 273,239 violations and -657.3 ps. The final
stage therefore reads the detailed route (commit 4f52301), and the ECO stage
waits for a route that closes.

The project's checks on the final database: scan shift through every chain
(33 of 33, 3,265 shift clocks), SLVT 19.7%, channels at most 11.904 um, and
clock insertion 459.9 to 534.2 ps over 11,937 top registers and the eight
bank clock pins (74.2 ps of skew).

The top's sign-off run
----------------------

The whole run took 58 minutes at eight jobs and wrote its figures to
``runs/signoff.csv``::

    signoff run signoff/kvf_top.toml -D rev=base -j 8 --record
    SIGNOFF FAIL kvf_top-base (not signed off): 21 passed; failed: parasitics; open: routing, ir,
    drc, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Lock, design, bench, coverage (99.83% of lines, 99.56% of branches),
mutants, gatesim, equiv, rtl, structure, crossings, placement, macros,
grid, size, corners, power, clocks, sdc, constrained, exceptions and goals
pass. Parasitics failed only because its open row had nothing left to
cover (every loaded net now has parasitics), and that row is removed. The
open checks, against their rows in ``signoff/pending``::

    fail setup/func/SS: -0.33428 ns (at least 0), u_sequencer.asg_valid[1]$_SDFF_PP0_/QN to
         u_bank3/req_valid[1]; 4743 of 29106 endpoints miss
    fail hold/func/FF: -0.017359 ns (at least 0), atm_req_key[9] to
         u_atm_ingress.u_skid.second_data[121]$_DFFE_PP_/D; 43 of 29101 endpoints miss
    fail drop/VDD: 3.7763 % (at most 2), 26.4 mV at u_fill_dispatch.u_skid._1364_ (568.242, 152.01)
    fail drop/VSS: 4.0863 % (at most 2), 28.6 mV at u_atm_response.u_fifo.store[4][56]$_DFFE_PP_ (567.891, 7.02)
    fail shorts: 1107 shorts: atm_req_key[14] to net20172, ...
    fail rule/V6.S.1-2-3: 29815 of 'Min. spacing between V6 : 45nm' at (474.49, 5.13) in kvf_top, ...
    fail kvf_bank: build/signoff/kvf_bank-base/report.json says OPEN

Two of these have causes outside the route. The worst IR drop sits at the
east end of the row and south channels, beyond the last M7 strap pair
(555.3 um on a 568.7 um die), where the cells reach the straps over 12.5 um
of M1 rail. The V6 spacing markers stand at the M7 straps' x in the
channels, where the core grid joins its M1 rails to the M7 straps through
via stacks with no cut pitch; the bank grid's M6-to-M7 connection has the
cut pitch that the deck needs. Both are changes to the top's grid, not yet
made.

The project's flat timing could not use the routed top's parasitics: the
extractor refuses its 4,899 faults (wires of different nets that touch),
against 30,150 at top-full-3. With the top's parasitics estimated from its
tree database it reads -103.7 ps setup at SS, inside the fill skid, and
-9.1 ps hold at FF on an ingress input; the worst path across a bank
boundary has -68.7 ps of setup and +19.0 ps of hold.
