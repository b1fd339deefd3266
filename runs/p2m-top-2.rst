p2m-top-2: the p2m top's ECO on the real p2m views, signed off whole
====================================================================

``make top-gds REV=p2m THREADS=2`` at commit 5424e4b: the ECO stage of record
p2m-top-1 on the base top's final database of run top-full-10 with the p2m
bank's views of run p2m-full-2. The whole sign-off then ran with eight jobs
and --record. Slacks rest on typical-only SRAM views and are estimates.

The stage read the p2m abstract as equal to the base's (968 shapes), and
found the p2m bank's clock 28.4 ps earlier at SS and 12.9 ps at FF by the
views that the top balances against::

    p2m: bank insertion 254.7 ps against the base's 283.1 (-12.9 ps at FF), 1 delay buffers of 30.9 ps a chain
    p2m: clk_bank_0 is BUFx12f_ASAP7_75t_L, 0.5 ps from its target

so it put one delay buffer into each of the four bank clock chains, which
left every chain within 1.4 ps of its target. That takes up the bank's
difference at the top, as the specification allows in place of its 5 ps
bound. The repairs then touched only what the new views broke:

==================================  =============================
figure                              p2m-top-2
==================================  =============================
cells added / resized               14 / 14
nets changed                        53
endpoints the p2m views newly       47 setup, 2 hold
break
setup and hold, start (p2m views)   -347.2 / -6.2 ps
after the repairs                   -219.7 / +5.4 ps
after routing the changed nets      -200.1 / -7.0 ps
router violations                   2,593 (base 2,605)
==================================  =============================

Sign-off
--------

::

    SIGNOFF FAIL kvf_top-p2m (not signed off): 23 passed; failed: frozen,
    routing, ir, drc, lvs, slack, electrical; not applicable: antenna,
    rebuilt, faults, record

=====================  ==========================  ==========================
check                  base top (top-full-10)      p2m top (p2m-top-2)
=====================  ==========================  ==========================
setup at SS            -210.6 ps                   -216.1 ps
output setup at SS     -127.1 ps                   -130.4 ps
hold at FF             -15.6 ps                    -16.0 ps
slew, pins at SS       59                          60
routing check          3,119 violations, 679       3,104 violations, 696
                       shorts, 2 opens             shorts, no open
LVS                    410 shorts, 2 opens         424 shorts
DRC (331 windows)      365 markers in 9 rules      455 markers in 9 rules
drop at the M8         5.49% / 5.12%               5.46% / 5.12%
landings, VDD / VSS
port skew at SS        23.8 ps                     24.2 ps
power                  554.7 mW                    558.5 mW
=====================  ==========================  ==========================

The failures are the base top's, carried by the ECO, except frozen. The
p2m configuration is a file of its own, so the base's open items did not
cover it: rows for it were added after the run. The frozen check found one
start cell moved::

    fail placement: 1 changes: hold80658 (was 284.688 76.68 R0, is 284.58 76.68 R0)

a hold buffer that the ECO sized from BUFx2 to BUFx4 and the legaliser
shifted two sites west to fit. It is now listed under the table's except,
with that reason. Ports, logic, pins, pin order and outline held. A
partial run after these two changes is in the release notes.

Not done: the ECO does not repair the base's own misses, and the top's
project checks were not run on the p2m top.
