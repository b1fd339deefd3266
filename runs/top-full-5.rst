top-full-5: the top's grid with the V6 cut pitch
=================================================

The sign-off of run top-full-4 found 29,815 V6 spacing markers, all at the
x of the M7 straps in the channels. There the core grid joins its M1 rails
to the M7 straps through via stacks, and that connection had no cut pitch,
where the banks' M6-to-M7 connection has the one that the rule deck needs
(cuts 45 nm apart). Commit e3bc083 gives the core connection the same cut
pitch. The top was built again from its grid stage at that commit (the
bank, floorplan and netlist unchanged) and given a whole sign-off run.
Slacks rest on typical-only SRAM views and are estimates.

The stacks' pads changed the tracks that the placer and router see, so the
placement moved with them, as a new draw would:

==============================  ==============  ==============
figure                          top-full-4      top-full-5
==============================  ==============  ==============
placed setup slack              -62.5 ps        -166.8 ps
setup and hold after the tree   -112.0 / +5.2   -187.8 / +6.5 ps
global-route overflow           57,257          51,422
gcell edges short of tracks     6               0
setup and hold at global route  -394.7 / -22.7  -458.1 / -43.1 ps
router violations left          13,675          8,706
unrouted nets                   0               0
setup and hold after the route  -322.7 / -9.3   -371.1 / -17.9 ps
clock skew, both levels         74.2 ps         69.0 ps
SLVT share                      19.7%           19.8%
==============================  ==============  ==============

The detailed router went from 80,114 violations after its first pass to
8,706 after its seventh and stopped, reporting that the route does not
close. The trial that preceded the change (trial V6, at six threads) gave
the same figures at every stage.

The project's checks on the final database: scan shift through every chain
(33 of 33), SLVT 19.8%, channels at most 11.904 um, and clock insertion
450.7 to 519.7 ps over the top's registers and the eight bank clock pins
(69.0 ps of skew). The routed top's parasitics still do not extract (3,583
faults where wires of different nets touch, against 4,899 at top-full-4).
With the top's parasitics estimated from its tree database, flat timing
reads -187.8 ps setup at SS (-81.9 ps on the worst path across a bank
boundary) and +6.5 ps hold at FF (+13.6 ps across a bank boundary).

The sign-off run
----------------

The whole run took 52 minutes at eight jobs and wrote its figures to
``runs/signoff.csv``::

    signoff run signoff/kvf_top.toml -D rev=base -j 8 --record
    SIGNOFF OPEN kvf_top-base (not signed off): 22 passed; open: routing, ir, drc, lvs, slack,
    electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check that does not rest on the route passes, and so does parasitics.
The V6 spacing markers fell from 29,815 to 425, and the rest of the deck's
markers are in the channels where the route does not close::

    fail rule/V6.S.1-2-3: 425 of 'Min. spacing between V6 : 45nm' at (435.44, 150.29) in kvf_top, ...
    fail rule/M6.S.2: 286 of 'Min. horizontal spacing between M6 : 40nm' at (436.15, 137.62) ...
    fail shorts: 907 shorts: atm_req_key[13] to atm_req_va[15], atm_req_key[23] to atm_req_len[8], ...
    fail setup/func/SS: -0.3679 ns (at least 0), u_release.head[25]$_SDFFE_PP0P_/QN to
         u_release.pick[91]$_SDFF_PP0_/D; 4917 of 29106 endpoints miss
    fail hold/func/SS: -0.030652 ns (at least 0), scan_in[2] to
         u_miss_arbiter.g_half[0].u_half.grant_above[2]$_SDFFE_PP0P_/SI; 9 of 29101 endpoints miss
    fail drop/VDD: 4.5007 % (at most 2), 31.5 mV at clkbuf_12_7_0_core_clk (144.018, 132.57)
    fail drop/VSS: 4.6184 % (at most 2), 32.3 mV at rebuffer27651 (306.288, 143.1)

The IR drop moved with the cells: at top-full-4 the worst cells stood at
the east end of the channels, beyond the last strap pair, and here they
stand where cells crowd beside the junction of the first column channel
with the row channel and in the row channel. The channels' cells reach the
M7 straps, 16.1 um apart, only over their M1 rails, so the grid in the
channels is the open item, not one place.
