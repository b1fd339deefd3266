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

A first run of three checks, ``--only routing,lvs,frozen`` with four jobs
at commit 2b962a4, gave frozen PASS (83 added, 2 resized, 2,612 nets
rerouted; 2,266 at p2m-top-7), routing check 101 with 57 shorts and LVS 55
shorts (109 / 56 and 49 at p2m-top-7).

The whole run, ``signoff run signoff/kvf_top-p2m.toml -D rev=p2m -j 7
--record``, on this layout, which the tree builds (no flow file has changed
since commit 2b962a4, and make found every stage of both revisions up to
date), with the open list of commit 3dcb65b, which still gave p2m-top-7's
figures in its p2m rows::

    SIGNOFF OPEN kvf_top-p2m (not signed off): 24 passed; open: routing, ir, drc, lvs, slack,
    electrical; not applicable: antenna, rebuilt, faults, record

It took 60 minutes. The open list was then brought to these figures
(commit 1943cdb) and the whole run made again with it, seven jobs and
``--record``, after the base top's second run: the same verdict, the same
24 passes and the same figures (``runs/signoff.csv`` unchanged, the excerpt
the same line for line), in 61 minutes; its parasitics differ from the first
run's only in their date line. ``runs/excerpts/kvf_top-p2m.txt`` is from this
run, and the hand-off views below were built from it.

==================================  ===================  ===================  ===================
figure                              p2m-top-3            p2m-top-7            p2m-top-8
==================================  ===================  ===================  ===================
routing check                       375, 116 shorts      109, 56 shorts       101, 57 shorts,
                                                                              no open net
LVS                                 83 shorts            49 shorts            55 shorts
DRC markers on the sampled windows  96 in 7 rules        66 in 4 rules        59 in 1 rule (V1
                                                                              corner to corner)
setup at SS                         -325.6 ps            -230.7 ps            -238.0 ps, 2,406
                                                                              endpoints
setup at TT                                              +13.7 ps             +5.6 ps
output setup at SS                                       -142.4 ps            -143.0 ps
hold at FF                          -2.8 ps              -2.1 ps              -1.9 ps, 4 endpoints
hold at SS / TT                                          met                  +7.0 / +5.6 ps
slew over 0.32 ns, SS / TT / FF     96 at SS             78 / 37 / 25         80 / 37 / 25
static drop, VDD / VSS              6.36% / 5.67%        4.79% / 4.67%        4.79% / 4.67%
port skew at SS                                          39.1 ps              39.1 ps
power                                                    558.4 mW             558.4 mW
coverage, lines / branches                               100% / 99.8%         100% / 99.8%
mutants, all / control                                   29 / 17              29 / 17
==================================  ===================  ===================  ===================

Empty cells are figures that the records of those runs do not give. Every
figure is at most as bad as at p2m-top-3, and every target that p2m-top-7
met is met. The worst setup path is the base's (u_release.pick[53] to
u_release.released_last[8], -230.7 ps there): here its data arrive 5.9 ps
later and the clock 1.3 ps earlier, from the wires of the nets that the
ECO's router call routes again beside the release scheduler (the loads on
the path's buffers rise by up to 0.9 fF; the cells are the base's). The
deck's 59 V1 corner markers are the base's 59 at the same places, in the
column, row and south channels; the base's two M4 and one V6 marker, in the
middle of the south channel, are not there. The clock check gives
``core_clk`` a mean arrival at the port registers of 561.3 ps at SS and
347.6 ps at FF, and ``fabric_clk`` 63.4 and 36.0 ps, p2m-top-7's figures.

Project checks
--------------

``make checks-top check-flat-top REV=p2m FLAT_TOP_STAGE=6_final`` with the
parasitics of this run and of the p2m bank's (bank-full-8), as ``make
signoff`` runs them after the sign-off (``check-flat-top`` again on the
second run's parasitics, with the same figures):

==========================  ==============================================
check                       result
==========================  ==============================================
scan                        PASS, 33 of 33 chains shift, 86 to 3,344 flops,
                            3,408 shift clocks
SLVT share                  PASS, 22.2% (limit 32%)
channels                    PASS, widest 11.904 um
clock                       PASS, report only
flat timing                 FAIL: setup -237.8 ps at SS (u_release.pick[53]
                            to u_release.released_last[8]; -93.8 ps across
                            a bank boundary, u_sequencer.asg_va[24] into
                            u_bank7's drop-off register); hold -2.3 ps at
                            FF in both modes (atm_req_len[20] into its skid
                            register; +42.3 ps across a bank boundary);
                            shift setup met
==========================  ==============================================

p2m-top-7's flat figures were -230.5 / -2.0 ps.

``make check-spacing-top REV=p2m``: the ten gaps above again; each of their
nine places is also on the routing check's list (end-of-line spacing or
keep-out on M2 and M3).

Views
-----

``make handoff REV=p2m`` (four threads), after the second whole run, wrote
``build/handoff/kvf_bank-p2m`` and ``build/handoff/kvf_top-p2m``, 17 files
each, after checking that every file that the bank's and the top's sign-off
runs read is unchanged in the build (PASS inputs: 47 and 53 files); the
top's views were written again from that run's parasitics. A build of the
views from the first run was replaced by it.

What was not done
-----------------

- The ten gaps, the routing check's items and the LVS shorts stay open with
  the base top's route in the south channel.
- The cause of the 7.3 ps of setup that the ECO's route adds to the base's
  worst path was read from the two runs' path reports only; no stage was
  tried against it, since the figure is within the one listed at p2m-top-3.
