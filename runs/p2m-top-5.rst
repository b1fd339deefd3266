p2m-top-5: the p2m ECO on the top of run top-full-14
====================================================

``make top-gds REV=p2m`` at eight threads took the routed base top of run
top-full-14 and the p2m bank of run p2m-full-2 (rebuilt to the same DEF in
bank-full-8), with the flow of commit 5195b9a, and the whole sign-off of the
p2m configuration ran with eight jobs and ``--record``. Slacks rest on
typical-only SRAM views and are estimates.

The ECO
-------

As before, the p2m bank's insertion is 28.4 ps shorter at SS by the views,
so each bank's clock chain gets one delay buffer (within 1.3 ps of its
target). On this base layout the few-cell setup repair left the fill
dispatch's page-size register into the far banks' ``fill_page_2m`` at
-512 ps: the base bank does not read that pin, so the base layout only
repaired the net's slew, with a chain of six small inverters across the die,
and the repair set those far ends apart. A second pass now times only the
bank pins that only the p2m bank reads (``p2m_untimed_pins``) and may buffer
and size, with no cell of the base moved: -67.0 ps on the estimates. Run
first on all the new misses, the same pass added 1,271 cells and rerouted
3,162 nets, and that run was stopped.

==============================  ==================  ==================
figure                          p2m-top-3           p2m-top-5
==============================  ==================  ==================
cells added / resized           12 / 4              84 / 3
nets routed again               32                  167
router violations left          328                 163
setup / hold, flow's corners    -412.0 / +5.5 ps    -212.4 / +6.0 ps
==============================  ==================  ==================

Sign-off
--------

The whole run, with eight jobs and ``--record``, with the open list of
commit 3a46958::

    SIGNOFF OPEN kvf_top-p2m (not signed off): 24 passed; open: routing, ir, drc, lvs, slack,
    electrical; not applicable: antenna, rebuilt, faults, record

The frozen check passes on every item (ports, logic, placement, pins, pin
order and outline unchanged from the base top's final DEF).

==========================  ==========================  ==========================
check                       p2m-top-3                   p2m-top-5
==========================  ==========================  ==========================
routing check               375 violations, 116         175 violations, 89 shorts,
                            shorts                      no open net
LVS                         83 shorts                   71 shorts
DRC (sampled windows)       96 markers                  74 markers, 5 rules
setup at SS / TT            -325.6 / -18.3 ps           -234.0 / +4.3 ps
output setup at SS          -233.9 ps (gth_rsp_pa[0])   -139.5 ps (gth_rsp_pa[0])
hold at SS / FF             -6.5 / -2.8 ps              +6.8 / -2.7 ps
recovery at SS              no miss listed              -73.9 ps (core_rst_n into
                                                        u_gth_ready_sync)
slew, pins at SS            96                          75
static drop, VDD / VSS      6.36% / 5.67%               6.44% / 5.83%
port skew at SS             40.2 ps                     39.4 ps
power                       558.4 mW                    558.5 mW
coverage, lines / branches  100% / 99.8%                100% / 99.8%
mutants, all / control      29 of 30 / 18 of 20         29 of 30 / 17 of 20
flat setup / hold           not run                     -233.8 / -3.3 ps
==========================  ==========================  ==========================

The worst setup path is now the base's own (the release scheduler), and
the page-size register's net meets within it. New here is the reset's
max-delay budget to the gather group's ready synchroniser: the reset reaches
the four groups through a chain of slew buffers that the base's patch stage
built, which the base meets, and in this ECO's route one net of that chain
carries 84.9 fF, where the ECO without the buffering pass had 61.2 fF. The
drop is 0.08 points worse than at p2m-top-3, as in the base. Both are listed
under the p2m top's slack and drop items.
