top-route-1: where the top's detailed route stops, and the rails' via stacks
===========================================================================

Run top-full-10 (commit b0062be) left 2,605 violations where the detailed
router stopped, after six rounds. We read the router's last report
(``route_drc.rpt``) for where they lie, found the cause in the top's power
grid, and tried three forms of the rails' connection to the straps, each
from top-full-10's floorplan through detailed routing with the same netlist
and flow. Slacks rest on typical-only SRAM views and are estimates.

Where the violations lie
------------------------

In the channels every M1 rail joins each M7 strap of its net through a via
stack from M1 to M7. The straps stand in pairs every 16.128 um, so the
stacks form two columns across every channel at each pair, one stack at
every rail of the net. Measured from the VDD strap's centre, the
violations fall as follows (top-full-10, 2,569 with a location)::

    within -0.4 to +1.6 um of a strap pair      2,229 (87%)
    elsewhere                                     340

    layers near the pairs:  M2 1,405, M4 493, M6 121, M3 100, V3 43, ...
    router's worst places:  54 at (265.13, 2.98), 46 at (264.61, 1.53),
                            45 at (265.02, 8.68), 45 at (296.87, 7.30):
                            "more nets than tracks"

The stacks had two cuts 0.34 um apart (the cut pitch that the banks' V6
connection needs), so their pads on M2 to M5 were 0.37 um wide
(``VIA23_1_2_80_340``: M2 -0.184 to +0.184 um). At every rail a horizontal
wire must pass a pad and keep its end-of-line spacing from it, and most of
the violations are end-of-line keep-outs and shorts on M2 and M4. The
global route does not see this, since it derates a gcell by the pads' area
only.

Trials
------

=====================================  ======  ======  =========  =================  ==========  ===========
grid (stack under each strap)          thread  placed  first      after the repair   router      drop at
                                       count   (ps)    global     on it (ps,         violations  the M8
                                                       route      overflow)          left        landings,
                                                       overflow                                  VDD / VSS
=====================================  ======  ======  =========  =================  ==========  ===========
two cuts 0.34 um apart (top-full-10)   8       -63.2   11,926     -180.7, 14,759     2,605       5.49% /
                                                                                     (6 rounds)  5.12%
one cut (P1)                           5       -68.2   8,744      -213.9, 14,437     1,139       6.83% /
                                                                                     (7 rounds)  6.08%
one cut, vias on the M3 and M5         4       --      --         --                 1,636 at    not run
tracks (P2)                                                                          round 5,
                                                                                     stopped
two cuts 80 nm apart (P3)              8       -44.7   9,441      -196.1, 13,261     417         6.35% /
                                                                                     (14         5.69%
                                                                                     rounds)
=====================================  ======  ======  =========  =================  ==========  ===========

The drop is the sign-off's own (``--only ir``) on each trial's routed
database. P2 first asked for the vias on the tracks of M2 to M6 as well,
which cut the VSS rail on the die's south edge off the grid, and was run
again with M3 and M5 only. It trailed P1 round by round (1,636 against
1,573 at round 5) and was stopped. The placements differ between the
trials by the thread count and the grid, so the overflow moves by as much
as the placer's draws move it (record top-plan-1).

With single cuts (P1) the pads are about 40 nm wide and the violations fell
to 1,139, but the rails' connection has half the cuts, the worst drop rose
1.3 points, and setup read -499.7 ps after routing (-213.9 ps at global
route). Two cuts 80 nm apart (P3) give pads about 0.1 um wide
(``VIA23_1_2_80_80``: M2 -0.054 to +0.054 um) and keep both cuts. The router
then converged over 14 rounds to 189 and stopped at 417 on its last round,
with setup at -239.7 ps and hold at +5.4 ps.
Of those, 260 still lie at the strap pairs and 116 over the banks (M6 and
M7 beside the banks' V6 arrays). Its V6 cuts stand 48 nm apart, over the
deck's 45 nm.

P3 is taken (commit 7a5f9cf) and is run top-full-11. Its worst drop is 0.86
points higher on VDD than top-full-10's, at a repair buffer where the
middle column channel meets the row channel, where the worst point of
top-full-10 also lay. The cells there reach the straps only through M1
rails from one side, and the drop item stays open either way.

The route again from its own result
-----------------------------------

Two trials started the detailed router again from a routed database:

* P1's result, with every wire kept: 510 violations at its first count,
  then 1,277 to 1,477 over four rounds, and it stopped at 1,374.
* P3's result, with the wires of the 307 nets named in its last report
  destroyed and routed again: 11,307 at the first round, 3,587 when it
  stopped after six.

Both end worse than they started, so the flow keeps the first detailed
route's result, and the ECO stage still waits for a route with only a few
violations left.

Not done
--------

The trials ran at different thread counts. No trial moved the strap pairs
or thinned the stacks in the middle of the south channel, and none changed
the demand there (record top-cut-1), which is where the 417 left lie.
