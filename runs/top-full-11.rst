top-full-11: the top with narrow via stacks at the rails, signed off whole
=========================================================================

The top of commit 7a5f9cf, whose rails join the M7 straps through stacks of
two cuts 80 nm apart (record top-route-1), laid out with the netlist of
commit 54dd487, the bank of run bank-full-7 and the placer's draw 3, at
eight threads. The stages through detailed routing are those of trial P3
of record top-route-1, which ran the same commands from the same inputs;
``make top-gds`` then took them as up to date and ran the final stage and
the GDS. The whole sign-off ran with eight jobs and ``--record``, then the
project's checks. Slacks rest on typical-only SRAM views and are estimates.

Flow
----

==============================  ==================  ==================
figure                          top-full-10         top-full-11
==============================  ==================  ==================
placed setup slack              -63.2 ps            -44.7 ps
setup and hold after the tree   -88.6 / +4.3 ps     -95.6 / +3.5 ps
first global route              -427.2 / -9.9 ps,   -416.2 / -8.9 ps,
                                11,926 tracks       9,441 tracks
after the repair on it          -180.7 / +5.8 ps,   -196.1 / +6.7 ps,
                                14,759 tracks       13,261 tracks
router violations left          2,605 (6 rounds)    417 (14 rounds)
setup and hold after the route  -194.6 / -6.2 ps    -239.7 / +5.4 ps
cells, area                     77,086, 10,206 um2  77,194, 10,214 um2
==============================  ==================  ==================

Sign-off
--------

::

    SIGNOFF FAIL kvf_top-base (not signed off): 22 passed; failed: parasitics; open: routing,
    ir, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail pending/*: nothing fails under the pending row kvf_top:parasitics: remove the row

The only failure is the open-items list itself: the routed top has no open
net any more, so the parasitics check passes in full and its pending row
had to go. The row was taken out after the run (commit e6d3753). The bench
then changed (late synchroniser case, record tb-bench-5), and the whole
sign-off ran again on the same layout at commit c9c5992::

    SIGNOFF OPEN kvf_top-base (not signed off): 23 passed; open: routing, ir, drc, lvs, slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every figure below is the same in both runs; the second is the one that
``make handoff`` took.

====================  ==========================  ==========================
check                 top-full-10                 top-full-11
====================  ==========================  ==========================
routing check         3,119 violations, 679       439 violations, 106
                      shorts, 2 opens             shorts, no open
LVS                   410 shorts, 2 opens         77 shorts, no open
DRC (sampled          365 markers, 9 rules        96 markers, 5 rules
windows)
parasitics            two open nets               pass
setup at SS           -210.6 ps                   -253.5 ps (u_release.head
                                                  to u_release.pick)
output setup at SS    -127.1 ps                   -235.5 ps (gth_rsp_pa[0]
                                                  from its FIFO)
hold                  -15.6 ps at FF              -7.3 ps at SS (scan_in[14]
                                                  into its first flop),
                                                  -3.2 ps at FF
slew, pins at SS      59                          94, and fill_context[53]
                                                  meets logic unbuffered
drop at the M8        5.49% / 5.12%               6.35% / 5.69%
landings, VDD / VSS
port skew at SS       23.8 ps                     40.3 ps
power                 554.7 mW                    554.6 mW
====================  ==========================  ==========================

Everything else passes as before (equiv, rtl, bench, coverage, mutants,
gatesim, crossings, clocks, corners, power, exceptions and the rest). The
route's classes fell by a factor of five to seven. Timing did not improve:
the detailed router's longer detours in the south channel took the release
scheduler's pick 43 ps further, and the gather response FIFO, which the
placer put near the middle of the die, is 236 ps late at its pins. The
drop at the worst cell rose, as record top-route-1 describes.

Project checks
--------------

::

    PASS scan kvf_top: 33 of 33 chains shift, 3259 shift clocks, lengths 86 to 3195
    PASS slvt kvf_top: 16.4% SLVT (12080 of 73706 standard cells; ...), limit 32%
    PASS channels kvf_top: widest gap 11.904 um over 22 gaps around 8 banks, 0 wider than the limit of 12 um
    clock kvf_top core_clk: insertion 417.6 to 554.8 ps, skew 137.1 ps over registers and macros
    FAIL flat func slow: setup worst -295.1 ps (crossing a bank boundary -117.0 ps)
    FAIL flat func fast: hold worst -3.7 ps (crossing a bank boundary 34.9 ps)
    PASS flat shift slow: setup worst 7246.9 ps (crossing a bank boundary 9050.0 ps)
    FAIL flat shift fast: hold worst -3.7 ps (crossing a bank boundary 34.9 ps)

The scan check first failed: three chains stopped at repair inverters of
the kit's CKINVDC family, which its trace did not take for inverters. It
now does, and the chains shift. Flat hold (-3.7 ps, atm_req_va[10] into its
skid register) is within 0.5 ps of the sign-off's -3.2 ps at FF, but flat
setup on the same output path (gth_rsp_pa[0] from its FIFO) reads -295.1 ps
where the sign-off reads -235.5 ps. The two take their port budgets from
different reference registers at SS (the flat check's mean of the top's
registers is 525.0 ps, the sign-off's figure for the clock's arrival 563.3
ps), which was not looked into further.

Not done: the ECO stage on the routed database, since 417 violations are not
the last few that it is for, and both trials of routing again from a routed
database ended worse (record top-route-1).
