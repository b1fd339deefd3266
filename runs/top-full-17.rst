top-full-17: metal spacing over the whole die, and taller supply pads on M3
===========================================================================

The base top rebuilt from a clean build on a new machine with the flow of
commit e3f307b (eight threads), which gave top-full-16's final DEF again,
byte for byte; then the final stage again with the supply pads of commit
2b962a4 on that same routed database (``5_4_rails``). Every stage through
the rail stage is top-full-16's, and the route is the same wire for wire.
The p2m top is the ECO of this layout (record p2m-top-8). Slacks rest on
typical-only SRAM views and are estimates.

What the sign-off's deck does not read
--------------------------------------

The sign-off runs the flow's KLayout deck on a draw of 10 um windows, a
fifth of them on a die this large, and its M1 to M3 spacing rules drop every
gap whose marker polygon touches an edge of 36 nm or less (M2.S.1 keeps only
gaps whose marker touches no short edge; M2.S.2, which asks 25 nm where one
edge is over 36 nm, drops every gap that touches an edge over 36 nm). So a
line end or a short pad side too near a longer wire is never counted, and
most of the die is not read at all.

``scripts/metal_spacing.py`` (``make check-spacing-top``, and
``check-spacing-bank`` in ``make checks-bank``) reads the whole GDS, merges
each metal layer with its pin shapes over the hierarchy, and measures every
gap: each layer's least spacing from the technology LEF in any direction,
and on M1 to M3 the kit's rules by the lengths of the two facing edges
(18 nm when both are over 36 nm, 25 nm when one is, 27 nm when both are
24 to 36 nm, 31 nm when both are 24 nm or less, and 20 nm corner to corner;
an edge under 24 nm facing one of 24 to 36 nm, for which the rules give no
value, is held to 27 nm). Two cases, an M2 wire 10 nm above another and two
line ends 26 nm apart, each added to the bank's GDS, make it fail
(``make check-cases``).

On top-full-16's layout, rebuilt:

==========  ========================  ==========================================
layer       gaps                      where
==========  ========================  ==========================================
M2          1 of 8 nm (18 nm asked),  (248.967, 5.481) um, and line ends 26 nm
            3 line ends 26 nm apart   apart at (248.940, 9.801), (249.264,
            (31 nm asked)             5.247) and (249.642, 8.757) um
M3          1,248 of 18 nm (25 nm     the sides of the supply stacks' M3 pads,
            asked)                    in two columns under every strap pair
other       none                      M1 and M4 to M7; M8 and M9 carry nothing
==========  ========================  ==========================================

The four M2 places are router violations of the route that does not close in
the middle of the south channel (the router lists each as an end-of-line
spacing or keep-out violation, and the 8 nm gap also as metal spacing). The
M3 gaps come from the supply stacks: each rail reaches each strap of its
net through two cuts side by side, and the stack's M3 pad lies across the
vertical layer, 108 nm wide and 34 nm tall. Its 34 nm sides face the next
M3 tracks, where the router, held to the technology LEF's 18 nm, runs
signal wires; the kit's rule for an edge of 36 nm or less against a longer
one asks 25 nm. The bank's GDS has no gap.

The supply pads
---------------

``flow/kvf_top/pads.tcl`` lays a box of the pad's own net over each such
pad, so that its sides are over 36 nm and 18 nm applies to them. Four ways
of doing so were tried; only the last was kept.

=====================================  ===========================================
where and how                          outcome
=====================================  ===========================================
before the detailed route, 38 nm       the route's 24 rounds ended at 1,558
                                       router violations, against 565; stopped
before the rail stage's router calls,  120 violations and 78 shorts after the
38 nm                                  trials, against 98 and 71; 49 line ends
                                       24 nm from a pad; stopped
final stage, 38 nm, no router call     route unchanged; M3 gaps 0 on the kit's
                                       rules, but the routing check went from
                                       97 to 141: 28 line ends 30 nm from a
                                       pad's corner (the router's keep-out is
                                       31 nm there) and 16 wire corners on the
                                       next track 18 nm from a pad's corner
                                       (its corner spacing is 20 nm); a whole
                                       sign-off of it failed on a missing bank
                                       view and was not used
final stage, each side only as far as  route unchanged; M3 gaps 0; routing
line ends keep 20, 25 and 31 nm        check 97 again, no M3 item (kept)
=====================================  ===========================================

In the kept form a side grows only as far as every line end that a via on a
nearby M2 or M4 track can leave keeps each of 20, 25 and 31 nm that it keeps
now, 4 nm in all, or 3 where the sides leave no more. Of the 5,754 pads,
4,328 grow 2/2, 3/1 or 1/3 nm (up/down) and 1,426 VDD pads 4 nm on one side;
none was left short.

Sign-off
--------

The whole run, with seven jobs and ``--record``, at commit 2b962a4 (a first
whole run on the layout with 38 nm pads stopped on a bank timing view that
the rebuild had not written, and was not used)::

    SIGNOFF OPEN kvf_top-base (not signed off): 23 passed; open: routing, ir, drc, lvs, slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ===================  ===================
figure                              top-full-16          top-full-17
==================================  ===================  ===================
routing check                       97, 71 shorts,       97, 71 shorts,
                                    no open net          no open net
LVS                                 65 shorts            65 shorts
DRC markers on the sampled windows  62 in 3 rules        62 in 3 rules
setup at SS                         -230.7 ps            -230.7 ps
setup at TT                         +12.6 ps             +5.0 ps
output setup at SS                  -141.0 ps            -141.0 ps
hold at SS / FF                     +6.7 / -2.9 ps       +6.7 / -2.9 ps
slew over 0.32 ns at SS             78 pins              78 pins
static drop, VDD / VSS              4.77% / 4.67%        4.77% / 4.67%
port skew at SS                     39.3 ps              39.3 ps
power                               554.6 mW             554.6 mW
coverage, lines / branches          100% / 99.8%         100% / 99.8%
mutants, all / control              29 / 18              29 / 18
==================================  ===================  ===================

Every figure is top-full-16's but setup at TT, +5.0 ps where top-full-16's
record gives +12.6 ps. The taller pads add supply metal beside signal wires;
whether they alone moved the TT figure was not looked into, and it stays
met.

The whole run was made again, seven jobs and ``--record``, on the same
build at commit 1943cdb, whose open list gives the rows of this layout and
of p2m-top-8 without the comparisons with earlier layouts: the same verdict,
the same 23 passes and the same figures (``runs/signoff.csv`` unchanged, the
excerpt the same line for line), in 59 minutes. Its parasitics were written anew (their date line
differs; the rest was not compared), and the flat check below gives the
same figures on them. ``runs/excerpts/kvf_top-base.txt`` is from this run,
and the hand-off views below were built from it.

The deck on another draw of windows, ``--only drc --seed 1`` (eight jobs,
commit caf902f, the same layout): 331 of the die's 1,653 windows, OPEN, 57
markers in 3 rules (V1 corner 54, M4 spacing 2, V6 1), and no M2 marker,
though one of its markers lies at (249.74, 4.84) um, beside the M2 places
below: the 8 nm gap at (248.967, 5.481) um lies between two line ends, so
each of the deck's M2 spacing rules drops it.

Project checks
--------------

``make check-spacing-top REV=base`` on the final GDS::

    M1 below 18 nm: 0 gaps
    M2 below 18 nm: 1 gaps, least 8.0 nm (18 nm: 1)
    M2 against the edge-length rules: 4 gaps, least 8.0 nm (S.4-5 31 nm: 4)
    M3 against the edge-length rules: 0 gaps
    M7 below 32 nm: 0 gaps
    FAIL spacing kvf_top: 5 gaps that break the kit's spacing on M1, M2, M3, M4, M5, M6, M7, M8, M9, M1 edges, M2 edges, M3 edges

The five gaps are the four places above (the 8 nm gap counts once against
the least spacing and once against the edge-length rules). ``make
checks-bank`` passes the spacing check on both banks (bank-full-8's
layouts, rebuilt).

``make checks-top check-flat-top REV=base FLAT_TOP_STAGE=6_final`` with the
parasitics of this run and of the base bank's (bank-full-8), as ``make
signoff`` runs them after the sign-off (a later session, on the same build,
commit 3dcb65b; ``check-flat-top`` again on the second run's parasitics,
with the same figures):

==========================  ==============================================
check                       result
==========================  ==============================================
scan                        PASS, 33 of 33 chains shift, 86 to 3,195 flops,
                            3,259 shift clocks
SLVT share                  PASS, 22.2% (limit 32%)
channels                    PASS, widest 11.904 um
clock                       PASS, report only
flat timing                 FAIL: setup -230.5 ps at SS (the release
                            scheduler's own paths; -101.5 ps across a bank
                            boundary, u_sequencer.asg_va[6] into u_bank7's
                            drop-off register); hold -3.0 ps at FF in both
                            modes (atm_req_len[20] into its skid register;
                            +33.4 ps across a bank boundary); shift setup
                            met
==========================  ==============================================

These are top-full-16's flat figures, and at most as bad as top-full-11's
(-295.1 / -3.7 ps).

Views
-----

``make handoff REV=base`` (four threads), after the second whole run, wrote
``build/handoff/kvf_bank-base`` and ``build/handoff/kvf_top-base``, 17 files
each, after checking that every file that the bank's and the top's sign-off
runs read is unchanged in the build (PASS inputs: 45 and 51 files); the
top's views were written again from that run's parasitics. A build of the
views from the first run, earlier in the session, was replaced by it.

What was not done
-----------------

- The four M2 places stay: they are part of the detailed route that does
  not close in the south channel, whose 71 shorts are listed too. No stage
  was written to reroute them alone.
- The pads' room is reckoned from the M2 and M4 tracks on which a via could
  leave a line end, not from the wires that are there; the routing check
  and the spacing check are what showed that no line end came nearer.
- The check measures M4 to M9 only against each layer's least spacing: the
  kit's rules by edge length there are the ones that the sign-off holds to
  what stock blocks show, and were not written into the check.
