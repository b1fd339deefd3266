p2m-top-6: the p2m ECO on the top of run top-full-15
====================================================

``make top-gds REV=p2m`` at eight threads took the routed base top of run
top-full-15 and the p2m bank of run p2m-full-2 (rebuilt to the same DEF in
bank-full-8), with the flow of commit d3417ba, and the whole sign-off of the
p2m configuration ran with eight jobs and ``--record`` at that commit. Slacks
rest on typical-only SRAM views and are estimates.

The ECO
-------

The ECO is p2m-top-5's (clock chains, few-cell repairs, then buffering and
sizing on the nets to the pins that only the p2m bank reads), and after its
router call it now tries the base's six seeds, each call kept only if it
leaves neither more violations nor more shorts. Here the call stopped at
123 violations with 92 shorts, and each of the six seeded calls left exactly
the same counts and was taken back: on this route the seed did not move the
router.

==============================  ==================  ==================
figure                          p2m-top-5           p2m-top-6
==============================  ==================  ==================
cells added / resized           84 / 3              84 / 3
nets routed again by the ECO    167                 167
router violations left          163                 123 (92 shorts)
setup / hold, flow's corners    -212.4 / +6.0 ps    -219.3 / +6.0 ps
==============================  ==================  ==================

Sign-off
--------

::

    SIGNOFF OPEN kvf_top-p2m (not signed off): 24 passed; open: routing, ir, drc, lvs, slack,
    electrical; not applicable: antenna, rebuilt, faults, record

The frozen check passes on every item: 84 cells added, 3 resized, none
removed or moved, ports, pins, pin order and outline unchanged from the base
top's final DEF; it counts 2,142 nets whose wires differ from the base's.

==========================  =====================  =====================  =====================
check                       p2m-top-3              p2m-top-5              p2m-top-6
==========================  =====================  =====================  =====================
routing check               375 violations, 116    175, 89 shorts,        135, 94 shorts,
                            shorts                 no open net            no open net
LVS                         83 shorts              71 shorts              71 shorts
DRC (sampled windows)       96 markers             74 markers, 5 rules    61 markers, 2 rules
setup at SS / TT            -325.6 / -18.3 ps      -234.0 / +4.3 ps       -238.3 / +6.5 ps
output setup at SS          -233.9 ps              -139.5 ps              -140.2 ps
                            (gth_rsp_pa[0])        (gth_rsp_pa[0])        (gth_rsp_pa[0])
hold at SS / FF             -6.5 / -2.8 ps         +6.8 / -2.7 ps         +6.7 / -1.5 ps
reset budget to             no miss listed         -73.9 ps               met, +104.6 ps
u_gth_ready_sync at SS
slew, pins at SS            96                     75                     75
static drop, VDD / VSS      6.36% / 5.67%          6.44% / 5.83%          6.44% / 5.83%
port skew at SS             40.2 ps                39.4 ps                39.3 ps
power                       558.4 mW               558.5 mW               558.5 mW
coverage, lines / branches  100% / 99.8%           100% / 99.8%           100% / 99.8%
mutants, all / control      29 of 30 / 18 of 20    29 of 30 / 17 of 20    29 of 30 / 17 of 20
flat setup / hold           not run                -233.8 / -3.3 ps       -238.1 / -1.8 ps
==========================  =====================  =====================  =====================

The deck's markers are V1 corner spacing 59 and M4 spacing 2. Against
p2m-top-3, the last p2m top before the ready gates, every item of the route,
LVS, the deck, setup and hold is better; the drop is 0.08 points worse, as
in the base. Against p2m-top-5 the routing check's shorts rose from 89 to 94
while its total fell from 175 to 135. The reset's max-delay budget to the
gather group's ready synchroniser, which p2m-top-5 missed by 73.9 ps on one
net of the patch stage's slew-buffer chain, is met here (+104.6 ps; the
least of the reset paths in the sign-off's setup report is +93.1 ps), on
the new route.

Flat timing (``make check-flat-top REV=p2m``, both levels' p2m sign-off
parasitics)::

    FAIL flat func slow: setup worst -238.1 ps (crossing a bank boundary -93.9 ps)
    FAIL flat func fast: hold worst -1.8 ps (crossing a bank boundary 42.3 ps)

Not done
--------

- The seeded calls cost about 25 minutes here for no change; the trials
  do not stop once a call leaves exactly the best counts.
