p2m-top-8: the p2m ECO on the top of run top-full-17
====================================================

``make top-gds REV=p2m`` at eight threads took the routed base top of run
top-full-17 (with the taller supply pads) and the p2m bank of run
p2m-full-2 (rebuilt to the same DEF in bank-full-8, and signed off again on
this machine: SIGNOFF PASS, 30 checks), with the flow of commit 2b962a4.
The ECO is p2m-top-7's. Its final stage found every supply pad already
made long by the base's (``pads: ... 2861 made long before, none grown``
for VDD, 2,893 for VSS). Slacks rest on typical-only SRAM views and are
estimates.

The ECO
-------

==============================  ==================  ==================
figure                          p2m-top-7           p2m-top-8
==============================  ==================  ==================
cells added / resized           83 / 2              83 / 2
nets routed again by the ECO    164                 164
seeded calls                    seed 13 kept        seed 13 kept
router violations at the end    96 (56 shorts)      90 (57 shorts)
setup / hold, flow's corners    -210.4 / +6.0 ps    -217.6 / +6.0 ps
==============================  ==================  ==================

Seed 23 left 87 violations with 58 shorts and was taken back, since it
left more shorts.

Spacing over the whole die
--------------------------

``make check-spacing-top REV=p2m``: 10 gaps, all in the south channel
between x = 248 and 266 um and below y = 9 um, where the base's route does
not close and the ECO routes again round its changed nets. M2: one gap of
8 nm at (249.147, 4.473) um against 18 nm, and seven pairs of line ends
25 or 26 nm apart against 31 nm; M3: one pair of line ends 20 nm apart at
(250.569, 5.649) um against 31 nm. No M3 gap beside a supply pad (top-full-16's
1,248 are gone here too), and no other layer has a gap.

Sign-off
--------

``signoff run signoff/kvf_top-p2m.toml -D rev=p2m --only routing,lvs,frozen``
with four jobs, at commit 2b962a4::

    SIGNOFF PARTIAL kvf_top-p2m (not signed off): 1 passed; open: routing, lvs

==========================  =====================  =====================
check                       p2m-top-7              p2m-top-8
==========================  =====================  =====================
frozen                      pass: 83 added, 2      pass: 83 added, 2
                            resized, 2,266 nets    resized, 2,612 nets
                            rerouted               rerouted
routing check               109, 56 shorts,        101, 57 shorts,
                            no open net            no open net
LVS                         49 shorts              55 shorts
==========================  =====================  =====================

The routing check lists fewer violations and LVS six more shorts than at
p2m-top-7, all in the south channel where the ECO routes its nets again.

What was not done
-----------------

- The whole sign-off of the p2m configuration was not run on this layout,
  only the routing, LVS and frozen checks; the other figures of the p2m top
  in the README are p2m-top-7's, on the layout before the taller pads, and
  are marked so.
- The ten gaps stay open with the route.
