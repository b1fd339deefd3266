top-full-16: the base top with cells moved off its two most loaded rails
========================================================================

Run top-full-15's layout with one stage added after its ECO: the rail
stage (``flow/kvf_top/rails.tcl``, stage ``5_4_rails``), which moves eleven
cells off the two M1 rails that set the static drop, routes their nets
again and calls the router on. Flow of commit 837814f, eight threads, the
bank of run bank-full-7 (rebuilt to the same DEF in bank-full-8); ``make
top-gds`` ran only the new stage, the final stage and the GDS, and every
stage through the ECO is top-full-15's. The p2m top is the ECO of this
layout (record p2m-top-7). Slacks rest on typical-only SRAM views and are
estimates.

Where the drop came from
------------------------

The sign-off's drop tables of top-full-15 (``ir/VDD.voltage.csv`` and
``VDD.current.csv``, and the same for VSS) and its instance power
(``power/instances.tsv``) were read at the two worst cells.

VDD, 45.0 mV at (289.4, 141.75 um): the cell sits at the east end of the
rail at y = 141.75 um in the middle column channel (rows 524 and 525, x 279.0
to 289.7 um, ending at the bank's edge). That rail reaches the straps
through one via stack, under the VDD strap at x = 281.1 um; the next VDD
strap lies over the bank. The stack's M1 node is at 9.2 mV, and the 8.6 um
of rail beyond it add 35.8 mV while carrying 112 uA for the 40 cells of the
two rows there. The rail's resistance, from the current and voltage tables,
is 70 ohm/um, so a cell's share of the end's drop is its current times
70 ohm/um times its distance from the stack: ``rebuffer36175`` (INVx8,
8.9 uW, 6.0 um out) gives 5.7 mV, ``rebuffer64523`` 4.1 mV and
``rebuffer28486`` 2.6 mV.

VSS, 40.5 mV at (290.7, 152.82 um): the rail at y = 152.82 um, the row
channel's top edge just east of the middle column channel, is fed by stacks
at x = 282.0 and 298.2 um and carries 163 uA between them; its middle sits
at 40.5 mV. ``rebuffer69209`` (INVx8, 10.6 uA, 8.7 um from the nearer stack)
gives 2.2 mV of it.

No cell near either place was added, moved or resized by the patch stage or
the ECO: the components of the database before the patch (``5_1_grt``) and
the final one agree in name, master and site on every cell in x 270 to
292 um and y 125 to 160 um. The 0.57 mV (VDD) and 0.6 mV (VSS) that
top-full-15 reads over top-full-11 are thus the same cells drawing more, or
the straps sitting lower: on the VDD rail about 0.8 uA more at its end, about
1% of its current, is enough. Top-full-11's instance power and drop tables
were not kept, so which of those cells draws more was not measured; the
cause that the rail stage mends is the one that sets both figures, current
drawn far out on a rail that the straps reach from one side or far apart.

The rail stage
--------------

``scripts/rail_moves.py`` models each rail as a line of resistors between
its via stacks, with each stack's voltage and each cell's current from a
sign-off run, and fits the resistance per micron to that run (70.0 ohm/um;
the model's peaks on the six worst rails came within 0.13 mV of the run's).
Rails over the goal give up cells, the one whose removal lowers the peak
most first, each to the nearest free sites, within 8 um, on a row whose two
rails stay under 25 mV with the cell added; fill counts as free, and clock
cells, flops and clock gates stay. From top-full-15's tables, with a goal of
34 mV a rail, it chose eleven moves of one to four rows
(``flow/kvf_top/rail_moves.tsv``, ``make rail-moves RAIL_RUN=top-full-15``):
three cells off the VDD rail at 141.75 um and eight off the VSS rail at
152.82 um (five near x = 290 um and three near 386 um, where the same rail
read 38.4 mV). The model then put every rail looked at under 33.5 mV.

The stage checks each cell against the table (name, master, site and
orientation), moves it, takes the wires off the 22 nets whose pins moved,
routes them again and calls the router on with the ECO's seeds, each
seeded call kept only if it leaves neither more violations nor more shorts.
It stopped, as it should, on a copy of the table with one cell's x one site
off (``rails: rebuffer64523 is INVx4_ASAP7_75t_SL at 287874 141480 R0, the
table says INVx4_ASAP7_75t_SL at 287928 141480 N``).

==============================  ==================  ==================
figure                          top-full-15         top-full-16
==============================  ==================  ==================
router violations, ECO          150 / 85 shorts     150 / 85 shorts
rail stage's call                                   128
seed 7                                              98 / 71, kept
seeds 11 to 23                                      98 / 71 each, taken
                                                    back
setup and hold, flow's corners  -215.6 / +6.0 ps    -210.7 / +6.0 ps
cells, area                     77,261, 10,222 um2  the same
==============================  ==================  ==================

Sign-off
--------

The whole run, with seven jobs and ``--record``, at commit 837814f::

    SIGNOFF OPEN kvf_top-base (not signed off): 23 passed; open: routing, ir, drc, lvs, slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ===================  ===================  ===================
figure                              top-full-11          top-full-15          top-full-16
==================================  ===================  ===================  ===================
router violations where it stops    417                  150                  98
routing check                       439, 106 shorts,     160, 85 shorts,      97, 71 shorts,
                                    no open net          no open net          no open net
LVS                                 77 shorts            74 shorts            65 shorts
DRC markers on the sampled windows  96 in 5 rules        77 in 6 rules        62 in 3 rules
parasitics                          pass                 pass                 pass
setup at SS                         -253.5 ps            -235.2 ps            -230.7 ps
setup at TT                         -19.9 ps             +5.3 ps              +12.6 ps
output setup at SS                  -235.5 ps            -138.5 ps            -141.0 ps
hold at SS / FF                     -7.3 / -3.2 ps       +6.4 / -2.5 ps       +6.7 / -2.9 ps
slew over 0.32 ns at SS             94 pins              80 pins              78 pins
static drop, VDD / VSS              6.35% / 5.69%        6.43% / 5.78%        4.77% / 4.67%
port skew at SS                     40.3 ps              39.5 ps              39.3 ps
power                               554.6 mW             554.6 mW             554.6 mW
coverage, lines / branches          100% / 99.8%         100% / 99.8%         100% / 99.8%
mutants, all / control              29 / 19              29 / 18              29 / 18
flat setup / hold                   -295.1 / -3.7 ps     -235.0 / -3.2 ps     -230.5 / -3.0 ps
==================================  ===================  ===================  ===================

The drop's worst cells are now ``rebuffer14354`` at (304.1, 142.83 um) on
VDD (33.4 mV) and ``rebuffer74742`` at (304.6, 143.1 um) on VSS (32.7 mV),
on the row channel's south rows east of the middle column channel, the
rails that the model had at 33.5 and 32.6 mV and that no move touched.

The deck's markers: V1 corner spacing 59, M4 spacing 2 and V6 spacing 1,
three rules against top-full-11's five and top-full-15's six. Against
top-full-11 every item of the route, LVS, the deck, setup, hold and slew
is better, and the drop is 1.58 points lower on VDD and 1.02 on VSS.
Against top-full-15 every item is better or the same except output setup
(-141.0 against -138.5 ps on the same pin) and hold at FF (-2.9 against
-2.5 ps, now on ``atm_req_va[12]`` into its skid register, 5 endpoints
where there were 9). The routing check's 97 violations lie, all but four,
in the south channel between x = 240 and 280 um and below y = 25 um; the
four others are M2 shorts at (184.3, 0.2), (216.4, 6.5) and (216.7, 5.8) um
and an M6 short at (275.5, 25.7) um. The recovery to the ready
synchronisers is met (+92.9 ps at SS). The mutant counts come from the
RTL and the bench, which the layout does not change; they have been 29 and
18 since the ready gates.

Project checks on the final database
------------------------------------

``make checks-top REV=base`` and ``make check-flat-top REV=base`` on both
levels' sign-off parasitics::

    PASS scan kvf_top: 33 of 33 chains shift, 3259 shift clocks, lengths 86 to 3195
    PASS slvt kvf_top: 22.2% SLVT (15615 of 70346 standard cells; LVT 11477, RVT 43254; 79917 fill, decap and tap cells left out), limit 32%
    PASS channels kvf_top: widest gap 11.904 um over 22 gaps around 8 banks, 0 wider than the limit of 12 um
    FAIL flat func slow: setup worst -230.5 ps (crossing a bank boundary -101.5 ps)
    FAIL flat func fast: hold worst -3.0 ps (crossing a bank boundary 33.4 ps)

What was not done
-----------------

- Which cells draw more at the two places than at top-full-11 was not
  measured, since top-full-11's instance power and drop tables were not
  kept; the stage mends the place, not that difference.
- The moves come from top-full-15's tables and are checked against the
  database, not drawn again from a run of this layout; a layout that
  places the cells elsewhere stops the stage until the table is written
  again.
- The rails that now set the drop, at (304.1, 142.8) and (304.6, 143.1) um,
  were not looked at; the top's drop stays over its 2% share.
- Four of the five seeded calls left exactly the best counts and were
  taken back, about 20 minutes for nothing; the trials do not stop once a
  call leaves the same counts.
