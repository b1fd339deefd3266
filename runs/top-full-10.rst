top-full-10: the top on the new bank views, signed off whole
============================================================

``make top-gds`` at commit b0062be, eight threads: the netlist of commit
54dd487, the bank of run bank-full-7 (its macro bar vias in one row, so its
timing views changed), the flow of commit a0cbb24 with the ECO helpers moved
into flow/common/flow.tcl (c237286, same in effect) and the placer's draw 3.
The whole sign-off then ran with eight jobs and --record, with the top's
drop fed at the chip's 350 M8 landing points of each net (commit bc332a3),
and the project's checks after it. Slacks rest on typical-only SRAM views
and are estimates.

==============================  ==================  ==================
figure                          top-full-9          top-full-10
==============================  ==================  ==================
placed setup slack              -39.8 ps            -63.2 ps
setup and hold after the tree   -167.9 / +1.0 ps    -88.6 / +4.3 ps
first global route              -573.1 / -15.7 ps,  -427.2 / -9.9 ps,
                                9,981 tracks        11,926 tracks
after the repair on it          -196.3 / +4.9 ps,   -180.7 / +5.8 ps,
                                12,237 tracks       14,759 tracks
router violations left          4,455               2,605
setup and hold after the route  -238.2 / -13.9 ps   -194.6 / -6.2 ps
cells, area                     76,645, 10,207 um2  77,086, 10,206 um2
==============================  ==================  ==================

The new bank views moved the placement, and every figure moved with it by
about as much as the placer's draws do (record top-plan-1). The placed
slack misses the gate of 5% of the period (-42 ps) again.

Sign-off
--------

::

    SIGNOFF OPEN kvf_top-base (not signed off): 22 passed; open: routing,
    ir, drc, lvs, parasitics, slack, electrical; not applicable: frozen,
    antenna, rebuilt, faults, record

====================  ==========================  ==========================
check                 top-full-9 (partial, and    top-full-10
                      whole where it ran)
====================  ==========================  ==========================
setup at SS           -258.6 ps                   -210.6 ps (u_release.head
                                                  to rel_tag)
output setup at SS    -79.4 ps                    -127.1 ps (gth_rsp_pa[27])
hold at FF            -14.3 ps                    -15.6 ps (atm_req_tag[0])
slew, pins at SS      51                          59
routing check         5,218 violations, 1 open    3,119 violations, 679
                                                  shorts, 2 opens
LVS                   428 shorts, 1 open          410 shorts, 2 opens
DRC (331 windows)     9 rules (12,626 markers of  9 rules, 365 markers
                      M4 width in the banks)
drop at the M8        6.67% / 5.45% (same         5.49% / 5.12%
landings, VDD / VSS   layout, run apart)
port skew at SS       33.7 ps                     23.8 ps
power                 553.8 mW                    554.7 mW
exceptions            failed: the SDC was edited  pass
                      during the run
levels                failed on a pending row     pass
                      that no longer applied
====================  ==========================  ==========================

Everything that passed at top-full-9 passes again (equiv, rtl, bench,
coverage, mutants 29 of 30 and 19 of 20, gatesim, crossings, clocks,
corners, power and the rest). The bank's M4 width class is gone from the
top's draw of windows.

Project checks
--------------

::

    PASS scan kvf_top: 33 of 33 chains shift, 3259 shift clocks, lengths 86 to 3195
    PASS slvt kvf_top: 17.8% SLVT (13175 of 73936 standard cells), limit 32%
    PASS channels kvf_top: widest gap 11.904 um over 22 gaps around 8 banks
    clock kvf_top core_clk: insertion 417.7 to 556.6 ps, skew 138.8 ps over registers and macros
    FAIL flat func slow: setup worst -219.3 ps (crossing a bank boundary -102.3 ps)
    FAIL flat func fast: hold worst -40.8 ps (crossing a bank boundary 29.9 ps)
    PASS flat shift slow: setup worst 7322.6 ps (crossing a bank boundary 9064.7 ps)
    FAIL flat shift fast: hold worst -40.8 ps (crossing a bank boundary 29.9 ps)

Flat timing now reads the parasitics of the two levels' own sign-off runs,
so it runs on the routed top for the first time. Its worst hold, on a
client input into its skid register, is 25 ps worse than the top's own
sign-off reads for the same path.

The cause is the reference of the port budgets. The constraints take it from
the register nearest the mean clock arrival of every register that they
see. In the top's sign-off the banks are blocks, so that mean is over the
top's own registers. The flat check links the banks' registers too, which
sit earlier in the tree, so its mean fell about 25 ps at FF and every port
path moved with it. The flat check now finds the top's own reference
register before it reads the constraints and hands it to them. Run again on
this layout and the same parasitics, it reads what the top's sign-off reads::

    flat func fast: core_clk port budgets from u_atm_response.u_fifo.store[1][58]$_DFFE_PP_/CLK, the mean of 11720 top registers being 331.9 ps
    FAIL flat func slow: setup worst -211.3 ps (crossing a bank boundary -102.3 ps)
    FAIL flat func fast: hold worst -15.6 ps (crossing a bank boundary 29.9 ps)
    PASS flat shift slow: setup worst 7367.8 ps (crossing a bank boundary 9064.7 ps)
    FAIL flat shift fast: hold worst -15.6 ps (crossing a bank boundary 29.9 ps)

The paths that cross a bank boundary do not change, since no port is on
them.

Not done: the ECO stage on the routed database still waits for a route that
closes, and no trial against the cause of record top-cut-1 was run.
