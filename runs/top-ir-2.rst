top-ir-2: the top's drop fed at the M8 landings
================================================

The sign-off's drop check on the routed top of run top-full-9, fed at the
350 M8 landing points of each net, read 6.67% (46.7 mV) on VDD at
``rebuffer51389`` (144.34, 142.29) and 5.45% (38.1 mV) on VSS at
``rebuffer6386`` (144.23, 142.02), against the top's share of 2.0%. This
record finds where that drop goes, tries grid changes against it and
proposes one: an M7 pair over the middle of each bank. That pair brings the
banks under the share at no cost in routing that two placer draws can see.
The channel cells stay over it, because every grid that fed them well enough
also took tracks from the middle of the south channel.

None of these grids is in the main build. The trials ran beside the top's
release layout (run top-full-10), and taking the middle pairs in means laying
out and signing off the top again, which was not done. Most of their gain is
also where the sign-off draws each bank's current (below), so in a real bank
it would be smaller.

Estimates
---------

We rebuilt each grid in place on the routed database of top-full-9 and ran
the router's drop analysis (``analyze_power_grid``) with the sign-off's
instance powers, the banks at 63.25 mW each and sources at the landing
points. On the grid of top-full-9 it reads 46.8 mV and 38.1 mV, so its
figures for cells are used as they are (a scale of 1.00, where top-ir-1
found 0.88 on its own layout).

It does not reproduce the banks. The sign-off puts the banks' M6 pins at
2.44% (south row) and 2.56% (north row) on VDD, 2.50% and 2.64% on VSS, and
the router at 1.61% and 2.98%, 1.50% and 2.92%. The sign-off's current table
shows why. Its solver draws a bank's current at three points of each M6 pin,
the centres of the pin's three shapes in the bank's LEF: both ends (0.016 and
133.232 um from the bank's west edge) and the middle (66.624 um). The current
runs along the pin from the nearest crossing with the top's M7 to those
points. The router spreads it over the vias on the pins instead. A resistor
model of one bank column in that form (M7 fed at the landings, six-cut V6
arrays, 0.288 um M6 pins, the three points per pin) gives 2.44% and 2.56%,
2.49% and 2.63%, within 0.01 points of the sign-off, and we used it for the
banks. Its scripts stayed in the build folder.

Causes
------

For a bank the drop splits as below (model, mean of the south and north
bank, in mV).

=====  =====  ===================  =======  ===========================
net    total  M7 from the landing  V6 cuts  M6 pins to the three points
=====  =====  ===================  =======  ===========================
VDD    17.5   5.1                  1.0      11.5
VSS    18.0   4.9                  0.9      12.1
=====  =====  ===================  =======  ===========================

The run along the pins is most of it. From the crossings at 55.3 and 71.4 um
the middle point is 11.3 and 4.8 um away, and the east end is 13.4 um from
the crossing at 119.8 um. The M7 span comes next, worst in the north row,
whose top 24 um lie beyond the last landing (260.3 um). Twice the V6 cuts
would save 0.5 mV.

For the cells we set one resistance at a time to nearly zero in the router
and read the change at the worst cell of each place (mV; the parts do not
add exactly).

=====================================================  ====  =====  ===  ===  =====  ====
worst cell                                             net   total  M7   V6   V1-V5  M1
=====================================================  ====  =====  ===  ===  =====  ====
``rebuffer51389`` (144.3, 142.3), west column channel  VDD   46.8   3.0  0.7  7.6    35.7
``rebuffer6386`` (144.2, 142.0), same place            VSS   38.1   3.0  0.6  6.3    28.4
clock buffer (322.3, 4.0), middle of south channel     VDD   26.9   4.6  0.3  3.4    21.0
clock buffer (323.6, 4.3), middle of south channel     VSS   28.0   4.5  0.3  3.0    21.9
``rebuffer44634`` (339.1, 152.8), row channel          VSS   29.7   1.6  0.5  5.1    25.3
=====================================================  ====  =====  ===  ===  =====  ====

The M1 rails carry most of the cells' drop. A column channel's rails are fed
only by the pair 2.7 um inside its west edge and run 8.7 um to the east,
where repair and clock buffers crowd the last rows before the row channel
(about 45 uW in each um of x from 138 to 144 um, counted over y 139 to
146 um). The south and row channels are fed every 16.128 um, and their worst
cells sit in clusters: clock and sequencer cells in the middle of the south
channel, and the repair buffers on the banks' pin nets along the row
channel's first and last rows (10 to 18 uW per um). The via stacks come
next. Each rail's stack has two cuts on V1 to V4 and on V6, and one on V5
under a 24 nm M5 pad, about 48 ohm.

Candidates
----------

Drop is given as VDD / VSS, for the worst cell and the worst bank. Rows
marked with an asterisk are the sign-off's (next section but one), the others
the worst cell from the router and the worst bank from the model. Overflow is
the first global route's, in tracks, on the same placement (the grid rebuilt
in place on the tree databases of the flow's draws 3 and 5) and through the
flow's own stages from the power grid on. The unchanged flow reproduces
top-full-9 exactly at four threads.

======================================  ===========  ===========  =================  =================
grid                                    cells        banks        same placement,    own flow,
                                                                  draw 3 / 5         draw 3 / 5
======================================  ===========  ===========  =================  =================
top-full-9 *                            6.67 / 5.45  2.56 / 2.64  9,981 / 11,386     9,981 / 11,386
one strap 0.2 um wider in a corner      as above     as above     11,928 / 11,386    15,635 / 37,575
middle pair over each bank (proposed) *   6.67 / 5.44  1.78 / 1.81  11,524 / 11,741    14,418 / 11,379
two halfway pairs over each bank        as above     1.84 / 1.77  11,634 / not run   not run
eight halfway pairs over each bank      as above     1.75 / 1.69  15,913 / not run   not run
eight halfway pairs, column pairs       4.37 / 4.19  1.75 / 1.69  not run            42,261 / 32,554
pairs every 8.064 um, column pairs      2.68 / 2.45  1.75 / 1.69  not run            41,870 / 46,196
M2 rails, column ties, middle pairs     2.57 / 2.22  1.78 / 1.80  12,655 / 14,436    17,448 / 16,525
M2 rails, halfway ties, middle pairs *  1.39 / 1.54  1.78 / 1.81  16,091 / 12,062    31,466 / 38,461
======================================  ===========  ===========  =================  =================

The corner strap is widened for 2 um in the north-east, where nothing else
changes. Halfway pairs lie over the banks' M5 straps, halfway between the
regular pairs. A column pair is a second pair with via stacks in each column
channel, its VDD strap 9.6 um east of the channel's west edge, and the pairs
every 8.064 um have via stacks in every channel. Column ties are top-ir-1's
M3 pair near each column channel's east edge. Halfway ties are M3 tie pairs
halfway between the M7 pairs, which the banks cut, so they stand only in the
channels.

Pieces tried alone on the placement of draw 3 read 15,719 for a second M7
pair with via stacks in each column channel, 13,088 for via stacks halfway
between the pairs in the south channel and 12,169 in the row channel. Without
M2 rails no grid brought the south channel under 2.0%: stacks every 8.064 um
left 2.1% to 2.7% on the rows of port buffers along the south edge.

The second row shows how noisy the measure is. Widening one strap in an
empty corner moved the first overflow by 20% on one placement and by a
factor of 1.6 and 3.3 in the flow's own stages, where the placer sees the
grid. Draws 3 and 5 of the unchanged flow sit at the low end of the figures
we have, and two draws of a changed flow cannot resolve a cost of less than
about a factor of two, so we judged by the same placement first. The
overflow of the last row was measured with middle pairs that reached 1 um
inside the banks' edges, an earlier form of the proposed pairs.

Only the middle pairs pass. Their same-placement figures lie within those of
the widened strap, the first route's horizontal overflow in the middle of the
south channel (x 150 to 400 um) reads 6,800 against 6,124 on draw 3 and 6,343
against 6,367 on draw 5, and the flow's own stages gave 14,418 and 11,379.
The grid with M2 rails and halfway ties is the one that meets the share on
the cells. Its M2 rails take 17% of M2's tracks (608,094 to 507,098 after
derating), the middle of the south channel rises from 6,124 to 8,415 and from
6,367 to 6,683, and the flow's own stages read 31,466 and 38,461. It is not
adopted, and its change is given below.

The change
----------

``flow/kvf_top/pdn.tcl`` draws one M7 pair over each bank, VDD at 66.112 um
and VSS at 67.072 um from the bank's west edge (``m7_middle_pair_offset`` in
``flow/common/supply.tcl``, on the M7 track grid). Each runs from 0.2 um
below the bank's lowest M6 pin, or below the landing over it, to 0.2 um above
its highest: 13.228 to 140.927 um over the south row and 154.651 to
279.923 um over the north row, clear of the north pins at 283.84 um. The
pairs are pins like the straps, and a second pdngen pass joins them to the
banks' M6 pins with the same cut pitch. They add 36 landing points to each
net, and ``signoff/kvf_top.sources.toml`` now holds 386 on each.
``scripts/ir_sources.py`` now takes a landing only where a strap reaches it.
It wrote the file from the DEF of top-full-9 with this grid rebuilt in place,
whose straps lie where the flow's own power grid stage puts them (the same
file comes from that stage's DEF).

The banks' own sources (``signoff/kvf_bank.sources.toml``) do not change.
``make ir-sources`` reads only the regular pairs, so it writes the same file,
and the bank's check stays fed at fewer points than the top now gives it,
which is on the safe side. Adding the crossings at 66.112 and 67.072 um would
need the bank's sign-off to run again.

The sign-off
------------

``signoff run --only ir`` on the DEF of top-full-9 with each grid rebuilt in
place, fed at the 386 points of each net:

====================================  ===========================  ===========================  =====
grid                                  VDD                          VSS                          check
====================================  ===========================  ===========================  =====
top-full-9, 350 points                6.67%, 46.7 mV,              5.45%, 38.1 mV,              fail
                                      ``rebuffer51389``            ``rebuffer6386``
middle pairs (proposed)                 6.67%, 46.7 mV,              5.44%, 38.1 mV,              fail
                                      ``rebuffer51389``            ``rebuffer6386``
M2 rails, halfway ties, middle pairs  1.78%, 12.5 mV, ``u_bank6``  1.81%, 12.7 mV, ``u_bank6``  pass
====================================  ===========================  ===========================  =====

With the middle pairs the banks' M6 pins read 1.65% (south row) and 1.78%
(north row) on VDD, 1.65% and 1.81% on VSS, against 2.44% to 2.64% before;
the model had 1.65% to 1.80%. The channel cells do not change. With the
channel grid as well the worst cells read 1.39% on VDD and 1.54% on VSS, both
in the south channel near x = 196 um, and the banks become the worst points
of both nets.

The banks were given 63.2535 mW each in the check's configuration, the figure
that the check of top-full-9 took from the bank's report. The only bank report
at hand came from a later layout of the bank, and with it a first run took
the banks as drawing nothing (1.39% and 1.54%, worst at cells). The
configuration and the runs stayed in the build folder.

The grid not adopted, against the proposed one::

    --- a/flow/kvf_top/pdn.tcl
    +++ b/flow/kvf_top/pdn.tcl
    @@ -13,9 +13,14 @@
     # straps keep their V6 cuts 45 nm apart, as the banks' connection does.
     define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
     add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
    +add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
    +add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.414 \
    +  -pitch $m7_strap_pitch -offset [expr {$m7_strap_offset + $m7_strap_pitch / 2}] -starts_with POWER
     add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
       -pitch $m7_strap_pitch -offset $m7_strap_offset -starts_with POWER -extend_to_boundary
    -add_pdn_connect -grid core -layers {M1 M7} -cut_pitch $m6_m7_cut_pitch
    +add_pdn_connect -grid core -layers {M1 M2}
    +add_pdn_connect -grid core -layers {M2 M3}
    +add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch

     # Banks: the M7 straps land on their M6 strap pins. The cut pitch keeps V6
     # cuts 45 nm apart, as the rule deck wants.

Not run
-------

- Neither grid was routed in detail or checked by the deck. The middle
  pairs' V6 arrays use the banks' connection's cut pitch. In the sign-off's
  runs above, signal wires of top-full-9 cross the new shapes, which the drop
  check does not see.
- The drop of the proposed grid was not measured on a layout of its own flow.
  The figures above take the placement of top-full-9.
- The channel cells stay open at 6.67% and 5.44%. Every grid that met the
  share on them took tracks from the south channel.
- Taking the middle pairs in would also change the top's feed points (386
  a net where a strap reaches a landing) and the pin map, which lists only
  straps across the whole die.
- The banks' share was judged with the sign-off's form of the bank, which
  draws its current at three points of each pin. In the bank itself the
  current enters along the whole pin through its M5 straps, so the middle
  pairs gain less there than the figure shows.
