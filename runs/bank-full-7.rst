bank-full-7: one-row vias on the macros' supply bars, both revisions signed off
===============================================================================

The top's whole sign-off of run top-full-9 drew 331 of the die's 1,653
windows for its DRC deck and found 12,626 markers of rule M4.W.3 ("M4
vertical width may not be an even integer multiple of its minimum width"),
every one of them inside a bank. Run bank-full-6 had passed its own DRC,
but the deck ran there on 40 of the bank's 196 windows, none of which held
the shape. The markers sit on the vias between the macros' M4 supply bars
and the M5 macro straps of commit edf8c2b::

    M4.W.3 437.504 200.97 437.504 201.066
    via4_5_216_96_2_1_250_58 + VIARULE M5_M4widePWR0p864 + CUTSIZE 216 24
        + CUTSPACING 34 34 + ENCLOSURE 0 7 0 0 + ROWCOL 2 1

The macros' bars are 96 nm tall on M4, and pdngen fills each crossing with
a two-row via whose M4 pad is as tall, four times M4's 24 nm width. Asking
pdngen for one row, for other via rules or for the kit's fixed via gave the
same 96 nm pad, since it always fills the crossing. The power grid script
now replaces each of those 5,711 vias after pdngen with a via of its own:
one row of the same 216 x 24 nm cut in a 72 nm M4 pad, three times the
width, inside the bar. It stops if it finds none to replace. The wide cut
counts as eight cuts in the kit's resistances, so one row is about 1.5 ohm
a crossing, a few microvolts at the macros' currents.

Both revisions were then laid out again from the power grid (commit
b0062be, four threads) and signed off whole (five jobs each, --record):

==================================  ================  ================  ================
figure                              base, bank-full-6 base, bank-full-7 p2m, p2m-full-2
==================================  ================  ================  ================
verdict                             SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
setup at SS                         +38.2 ps          +18.8 ps          +23.2 ps
hold at FF                          +12.2 ps          +5.3 ps           +11.8 ps
static drop, worst net              0.920%            0.929%            0.931%
power on the workload               63.3 mW           63.4 mW           63.9 mW
router and routing-check            0, 0              0, 0              0, 0
violations
DRC (same 40 windows)               0                 0                 0
clock arrival at the port           not kept          242.4 / 144.3 ps  233.0 / 137.8 ps
registers, SS / FF (mean)
partition utilization (own check)   60.0%             60.1%             62.7%
SLVT share                          1.1%              1.1%              0.8%
scan chains shifting                4 of 4            4 of 4            4 of 4
macros against the base             reference         reference         7 of 7 equal
==================================  ================  ================  ================

The placer drew a different placement once the vias had changed, so
setup and hold moved by more than the vias could explain: the flow's own
figures after its ECO stage went from +29.5 to +17.7 ps (base) and +36.2 to
+18.9 ps (p2m). The p2m bank's [frozen] table held (ports, pins, pin order
and outline as the base's), and its function group passes with the p2m
bench (coverage 100% / 100%, mutants 29 of 30 and 19 of 20, record
tb-p2m-1).

The p2m bank's clock reaches its port registers 9.4 ps earlier at SS and
6.5 ps earlier at FF than the base's, more than the specification's 5 ps.
The difference is left to the p2m top, whose ECO balances each bank's clock
pin against its views (record p2m-top-1), and stays listed.

Not done: the DRC deck still runs on sampled windows (the sign-off's
default draw), so a rule broken only outside them would again go unseen at
the bank's own level. The M4.W.3 class was found through the top's draw,
and the top's next whole run is the check that it is gone.
