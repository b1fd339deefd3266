p2m-top-7: the p2m ECO on the top of run top-full-16
====================================================

``make top-gds REV=p2m`` at eight threads took the routed base top of run
top-full-16 (the layout of the rail stage) and the p2m bank of run
p2m-full-2 (rebuilt to the same DEF in bank-full-8), with the flow of
commit 837814f, and the whole sign-off of the p2m configuration ran with
eight jobs and ``--record`` at that commit. The ECO is p2m-top-6's, and the
p2m top takes the rail stage's moves with the base's placement. Slacks rest
on typical-only SRAM views and are estimates.

The ECO
-------

==============================  ==================  ==================
figure                          p2m-top-6           p2m-top-7
==============================  ==================  ==================
cells added / resized           84 / 3              83 / 2
nets routed again by the ECO    167                 164
router violations, the call     123 (92 shorts)     100 (58 shorts)
seeded calls                    none kept           seeds 7 and 11 left
                                                    the same counts, 13
                                                    left 96 / 56, kept;
                                                    17 to 23 the same,
                                                    taken back
setup / hold, flow's corners    -219.3 / +6.0 ps    -210.4 / +6.0 ps
==============================  ==================  ==================

Sign-off
--------

::

    SIGNOFF OPEN kvf_top-p2m (not signed off): 24 passed; open: routing, ir, drc, lvs, slack,
    electrical; not applicable: antenna, rebuilt, faults, record

The frozen check passes on every item: 83 cells added, 2 resized, none
removed or moved, ports, pins, pin order and outline unchanged from the base
top's final DEF; it counts 2,266 nets whose wires differ from the base's.

==========================  =====================  =====================  =====================
check                       p2m-top-3              p2m-top-6              p2m-top-7
==========================  =====================  =====================  =====================
routing check               375 violations, 116    135, 94 shorts,        109, 56 shorts,
                            shorts                 no open net            no open net
LVS                         83 shorts              71 shorts              49 shorts
DRC (sampled windows)       96 markers, 7 rules    61 markers, 2 rules    66 markers, 4 rules
setup at SS / TT            -325.6 / -18.3 ps      -238.3 / +6.5 ps       -230.7 / +13.7 ps
output setup at SS          -233.9 ps              -140.2 ps              -142.4 ps
                            (gth_rsp_pa[0])        (gth_rsp_pa[0])        (gth_rsp_pa[0])
hold at SS / FF             -6.5 / -2.8 ps         +6.7 / -1.5 ps         +7.2 / -2.1 ps
reset budget to the ready   no miss listed         met, +104.6 ps         met, +93.3 ps
synchronisers at SS
slew, pins at SS            96                     75                     78
static drop, VDD / VSS      6.36% / 5.67%          6.44% / 5.83%          4.79% / 4.67%
port skew at SS             40.2 ps                39.3 ps                39.1 ps
power                       558.4 mW               558.5 mW               558.4 mW
coverage, lines / branches  100% / 99.8%           100% / 99.8%           100% / 99.8%
mutants, all / control      29 of 30 / 18 of 20    29 of 30 / 17 of 20    29 of 30 / 17 of 20
flat setup / hold           not run                -238.1 / -1.8 ps       -230.5 / -2.0 ps
==========================  =====================  =====================  =====================

The deck's markers are V1 corner spacing 59, M4 spacing 4, M7 spacing 2
and V6 spacing 1. The drop's worst cells are the base's, ``rebuffer14354``
at (304.1, 142.83 um) on VDD (33.6 mV) and ``rebuffer74742`` at (304.6,
143.1 um) on VSS (32.7 mV). Against p2m-top-3, the last p2m top before the
ready gates, every item of the route, LVS, the deck, setup, hold at FF,
slew at SS and the drop is better. Against p2m-top-6 the routing check,
LVS, setup and the drop are better, and the deck (66 markers in 4 rules
against 61 in 2), output setup (-142.4 against -140.2 ps), hold at FF
(-2.1 against -1.5 ps) and slew (78 pins at SS against 75; 37 and 25 at TT
and FF against 34 and 22) are worse, all on the new route. The mutant
counts come from the RTL and the bench; 17 of 20 control mutants since the
ready gates, where p2m-top-3 had 18.

Flat timing (``make check-flat-top REV=p2m``, both levels' p2m sign-off
parasitics)::

    FAIL flat func slow: setup worst -230.5 ps (crossing a bank boundary -93.8 ps)
    FAIL flat func fast: hold worst -2.0 ps (crossing a bank boundary 42.1 ps)

Not done
--------

- Five of the six seeded calls left the best counts and were taken back,
  about 20 minutes for nothing; the trials do not stop once a call leaves
  the same counts.
- The rail moves were chosen on the base top's tables; the p2m top's own
  drop tables were not used to choose any.
