p2m-top-4: the p2m ECO on the top of run top-full-13
====================================================

``make top-gds REV=p2m`` at eight threads took the routed base top of run
top-full-13 and the p2m bank of run p2m-full-2 (rebuilt here to the same
DEF), and the whole sign-off of the p2m configuration ran with eight jobs
and ``--record``. Slacks rest on typical-only SRAM views and are estimates.

The ECO did what it did on top-full-11: the p2m bank's insertion is 28.4 ps
shorter at SS by the views, so each bank's clock chain gets one delay
buffer (within 1.1 ps of its target), and 15 cells were added in all. Its
detailed route of the 30 changed nets ended at 8,736 violations, where the
base's stopped at 8,106.

First run
---------

The first whole run (commit 85175f7) started before the p2m bank had been
signed off on this machine, so the power, drop and levels checks found no
bank report to read::

    SIGNOFF FAIL kvf_top-p2m (not signed off): 22 passed; failed: power, levels; open: routing,
    ir, drc, lvs, slack, electrical; not applicable: antenna, rebuilt, faults, record
    error run: macro.report: there is no file build/signoff/kvf_bank-p2m/report.json

The p2m bank was then signed off (record bank-full-8), and the p2m top run
again whole.

::

    SIGNOFF OPEN kvf_top-p2m (not signed off): 24 passed; open: routing, ir, drc, lvs, slack,
    electrical; not applicable: antenna, rebuilt, faults, record

Every figure the two runs share is the same. With the bank's report in
place, power reads 557.4 mW on the workload and the drop 6.30% VDD and
5.25% VSS at the base top's worst points (6.36% and 5.67% at p2m-top-3).

The frozen check passes on every item (ports, logic, placement, pins, pin
order and outline unchanged from the base top's final DEF).

==========================  ==========================  ==========================
check                       p2m-top-3                   p2m-top-4
==========================  ==========================  ==========================
routing check               375 violations, 116         10,510 violations, 2,418
                            shorts                      shorts, no open net
LVS                         83 shorts                   292 shorts
DRC (sampled windows)       96 markers, 7 rules         1,255 markers, 9 rules
setup at SS / TT            -325.6 / -18.3 ps           -352.0 / -15.5 ps
output setup at SS          -233.9 ps (gth_rsp_pa[0])   -10.4 ps (atm_req_ready)
hold at SS / FF             -6.5 / -2.8 ps              -0.2 / -8.2 ps
slew, pins at SS            96                          74
port skew at SS             40.2 ps                     36.5 ps
coverage, lines / branches  100% / 99.8%                100% / 99.8%
mutants, all / control      29 of 30 / 18 of 20         29 of 30 / 17 of 20
==========================  ==========================  ==========================

The worst setup path is again the fill dispatch's page-size register into
a far bank's ``fill_page_2m``, which only the p2m bank reads, so the base
layout never timed it; the ECO's repair sizes cells in place and does not
reach a wire of that length. The rest are the base top's items. The base's
one open net is routed by the ECO, so the parasitics check passes here and
the open list names that item for the base alone.

The mutants check drew one control mutant fewer caught than at p2m-top-3
(17 of 20, the bar being 14); which survivor is new was not looked into.
