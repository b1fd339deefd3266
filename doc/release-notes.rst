==============================
Ashford-KVF 1.0 release notes
==============================

Release 1.0 delivers the memory-key validation front end in both
revisions, base and p2m (six fully associative 2 MB translations in each
bank), laid out in ASAP7 at 1.2 GHz in the frozen outlines and pins. The
banks of both revisions are signed off. The tops are not: their detailed
route does not close, and the items below stay open with it. The release
goes ahead with them listed, from the best routed top.

Delivered
=========

- RTL of the base revision (rtl/) and of the p2m revision as a patch on it
  (eco/p2m.patch), frozen on commit 018591b apart from the changes listed
  at the end.
- Reference model, the self-checking testbench of twelve runs for each
  revision, and the two Murphi models of miss merging and in-order release.
- The layout flow of both levels (flow/), which builds each level from its
  netlist to GDS, and the p2m top as a scripted ECO of the base top's
  routed database.
- Sign-off configurations of both levels and revisions (signoff/), the
  open items (signoff/pending) and the project's own checks (scripts/),
  each shown failing on a bad input (tests/cases).
- ``make handoff``: for each level and revision the GDS, LEF, Liberty at
  SS, TT and FF, netlist, DEF, routed database, the sign-off run's SPEF,
  SDC of both modes, the sign-off report and its excerpt.
- Specification, interface, design review, integration notes with the pin
  map, and the run records (runs/).

Sign-off
========

====================  =================  ==================================  =========================
run                   verdict            checks                              commit
====================  =================  ==================================  =========================
kvf_bank-base         SIGNOFF PASS       28 pass, 6 not applicable           b0062be (bank-full-7)
kvf_bank-p2m          SIGNOFF PASS       29 pass, 5 not applicable           b0062be (p2m-full-2)
kvf_top-base          SIGNOFF OPEN       22 pass, 7 open, each listed        b0062be (top-full-10)
kvf_top-p2m           SIGNOFF FAIL       23 pass, 7 fail (see below)         5424e4b (p2m-top-2)
====================  =================  ==================================  =========================

``signoff run ... --release`` passes on both banks (kvf_bank-base: SIGNOFF
PASS, 29 checks; kvf_bank-p2m: SIGNOFF PASS, 30 checks, both with their recorded
figures compared). It was not run on the tops, whose own runs leave items
open, which the release bars do not allow.

The p2m top's whole run failed where the base top's was open, because the
p2m configuration is a file of its own and the base's open items did not
cover it, and on one start cell that the legaliser shifted after the ECO
had sized it (record p2m-top-2). The open list now names the p2m top's
items, and the [frozen] table excepts that cell with its reason. A partial
run after that (frozen, slack, electrical, lvs and routing, commit
2eeba37) gives frozen PASS and the other four OPEN, each on its listed row.

Open items
==========

The figures below are those of the release (the runs that they name); the
section After the release and signoff/pending give the current ones. The
tops' items share one cause, the route in the middle of the south channel,
and were not closed by the attempts recorded in runs/ (top-mirror-1,
top-plan-1, top-ir-1, top-release-1, top-cut-1 and the top-full records).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - item
     - best figure
     - what limits it
   * - top routing (router, routing check, LVS, parasitics)
     - base: the router stops at 2,605 violations; the routing check lists 3,119, with 679 shorts and two open nets, and LVS 410 shorts (top-full-10). p2m: 3,104, 696 shorts, no open net, LVS 424 shorts (p2m-top-2)
     - The release scheduler's and the sequencer's own wiring crosses the
       middle of the 11.2 um south channel: 744 nets at x = 250 um against
       about 410 horizontal tracks (record top-cut-1). Density ceilings,
       fences, bank ports in the row channel, routability-driven placement,
       long nets on the upper layers and the release pick over two
       registers each moved the demand and did not lower it.
   * - top setup and hold
     - base: setup -210.6 ps at SS, output setup -127.1 ps, hold -15.6 ps at FF (top-full-10); p2m: -216.1, -130.4 and -16.0 ps (p2m-top-2)
     - Paths inside the release scheduler whose wires detour round that
       congestion (the pick alone takes three quarters of the period in
       cells, record top-plan-1), the response FIFOs' output paths, and
       hold on client inputs; no stage repairs the routed wires while the
       route does not close.
   * - top slew
     - 59 pins over 0.32 ns at SS (base), 60 (p2m)
     - The same detoured wires.
   * - top DRC
     - 365 markers in 9 spacing rules on the 331 sampled windows (base), 455 (p2m)
     - The same route; the deck runs on a draw of windows.
   * - top static drop at the M8 landings
     - 5.49% VDD and 5.12% VSS (base), 5.46% and 5.12% (p2m), against 2.0%
     - The eight banks' M6 pins alone read 2.4 to 2.6% through the M7 straps
       and their V6 cuts, and the channels' cells reach the straps only over
       M1 rails. A channel grid met the share fed over the whole straps but
       raised the routing overflow (record top-ir-1). An M7 pair over the
       middle of each bank brought the banks under the share in a trial,
       but was not laid out (record top-ir-2).
   * - flat timing across the hierarchy
     - on both levels' sign-off parasitics, setup -211.3 ps at SS (-102.3 ps across a bank boundary) and hold -15.6 ps at FF (top-full-10's layout, port budgets from the top's own registers)
     - The sign-off's parasitics have no value on the top's open nets.
   * - mutant survivors
     - base top 3 and 108, base bank 12, 20 and 23, p2m bank 13 and 94, p2m
       top 3, 94 and 109 (run so-mut-p2m)
     - The sign-off's bars are met at every level. Survivor 108 (109 at
       p2m) was shown equivalent (record tb-mutants-2); 3 changes an order
       that the interface leaves free. The p2m top's survivor 94 (a merge
       register's count reset) changes nothing at the ports as far as
       reasoning and traces show, with no proof (record tb-mutants-3).

Known weaknesses
================

- The DRC deck runs on a draw of windows at each level, a fifth of a large
  die's. The bank's own draw missed the M4 width class that the top's draw
  then found (record bank-full-7). Its M1 to M3 spacing rules also drop
  every gap whose marker touches an edge of 36 nm or less, so a line end or a
  short pad side too near a wire is never counted. The project's spacing
  check (``make check-spacing-bank``, ``make check-spacing-top``) reads the
  whole die and every edge and stands in for the deck there (record
  top-full-17); it measures M4 to M9 against each layer's least spacing
  only.
- The SDC files read the sign-off command's helper that finds the port
  registers' mean clock arrival, so a chip team without it must set those
  reference pins itself (integration notes, section Views).
- The SRAM macros have typical timing only, so every slack through them is
  an estimate.
- The top's timing views carry the unclosed route's misses (record
  handoff-1).
- In a drop trial the top's sign-off, given a bank report from another
  layout of the bank, took the banks as drawing nothing and said so nowhere
  (record top-ir-2). The release runs used each bank's own report.
- The p2m run's replacement checks follow the reference model's order among
  the six 2 MB entries, which the interface does not fix (record
  tb-mutants-3).

Changes to the RTL after the freeze
===================================

==========  =========================================  ============================================  ==============================
commit      change                                     reason                                        state
==========  =========================================  ============================================  ==============================
7c735a9     release pick over two registers            placed paths of 735 to 771 ps in cells        taken back in 54dd487: a
                                                       (record top-plan-1)                           client's rate fell to 2.18
                                                                                                     (record top-release-1)
54dd487     response FIFOs of nine entries, fill       the size derivation (specification, section   kept; workload 3.000
            dispatch tags for 18 registers             Floorplan)
b007495     simulation-only late edge in the           the fabric reset bound was never exercised    taken back in de7eecd (record
            synchroniser wrappers                                                                    tb-bench-3)
c2bd952     ready outputs and the bridge's response    X_req_ready and fill_ready took transfers at  kept; bench checks from the
            gated by the reset synchronisers' outputs  the two edges after core_rst_n fell, and      first edge (record tb-bench-6)
                                                       ahb_hreadyout could be low at the first
                                                       edge of a fabric reset
bfae319,    a synchroniser of its own, with no         one synchroniser could not reach ready pins   kept (record top-full-13)
b6142d9     test-mode bypass, for each ready pin       460 um apart in time, and its merged bypass
            group                                      let the raw pin reach data flops
==========  =========================================  ============================================  ==============================

After the release
=================

The tops were laid out again after the release, with narrower via stacks
at the rails (record top-route-1). Every rail of a channel joined each
strap of its net through a stack whose pads on M2 to M5 were 0.37 um wide,
and those columns of pads held 87% of the detailed router's violations.
With the stack's two cuts 80 nm apart the pads are about 0.1 um wide, and
the same netlist and flow route to 417 violations where top-full-10 left
2,605. The base top's whole sign-off (top-full-11, SIGNOFF OPEN at commit
c9c5992 with 23 checks passing, after a first run at 7a5f9cf whose one
failure was the stale item below) lists
439 routing violations (3,119), 77 LVS shorts (410), 96 DRC markers in five
rules (365 in nine) and no open net, so its parasitics check now passes and
its open item went.
Timing and the drop did not improve: setup -253.5 ps, output setup -235.5
ps, hold -7.3 ps at SS, slew at 94 pins, and 6.35% / 5.69% at the M8
landings. The p2m top, the ECO of that layout (p2m-top-3, commit be22355),
has 375 routing violations and 83 LVS shorts, and its setup reads -325.6 ps
on the fill dispatch's page-size register into u_bank0's fill_page_2m, a
bank input that the base bank does not read and so the base layout never
timed. The tops stay open.

The flat check now takes the port budgets from the top's own registers, as
the top's sign-off does (record top-full-10), and the scan check takes the
kit's CKINVDC inverters as inverters on a chain (record top-full-11).


The fabric reset bound is no longer open. The bench now makes the
synchronisers' late case at both reset pins, in directed sweeps and, for
the fabric reset, at random. The first AHB-Lite access at the fifth
``fabric_clk`` edge passes in every case, while an access at the fourth edge
fails on late releases (record tb-bench-5).

The p2m top's survivor 96 (the 2 MB replacement's rewrite test) is caught.
The ``p2m`` run now rewrites a 2 MB entry with the six entries full in every
bank, where it did so in bank 2 alone. The p2m top's mutants check gives 29
of 30 and 18 of 20, where p2m-top-2 gave 29 and 17 (run so-mut-p2m, record
tb-mutants-3).

Reset entry and the layout after it
-----------------------------------

``X_req_ready`` and ``fill_ready`` took transfers at the two ``core_clk``
edges after ``core_rst_n`` fell, and ``ahb_hreadyout`` could be low at the
first ``fabric_clk`` edge of a fabric reset, because the skid buffers and
the bridge are reset from register copies of the synchronisers' outputs.
The synchronisers' own outputs now gate those pins, each ready pin group
from a synchroniser of its own beside its pins, and the bench judges every
edge from the fall (record tb-bench-6). The top's scan and SLVT checks now
read the final database (22.2% SLVT, 33 of 33 chains).

Any change to the RTL redraws the top's whole placement, since synthesis
optimises across the units, and every draw of the new netlist routed far
worse than top-full-11 (record top-full-13: 8,106 router violations). The
base top is now placed and routed globally from the netlist before the
change, which rebuilds top-full-11's placement exactly, and the ready gates
come in by a functional patch ahead of the detailed route (eco/README.rst);
the sign-off's equivalence checks prove the patched netlist equal to the
RTL's own. An ECO on the routed database pads hold and calls the router
again, first twice and then with new seeds, keeping each such call only if
it leaves neither more violations nor more shorts (records top-full-14 and
top-full-15). A rail stage then moves eleven cells off the two M1 rails
that loaded the supply most, where the middle column channel meets the row
channel: a VDD rail that the straps reach from one side only and a VSS rail
between two stacks 16 um apart, each carrying over 110 uA on 70 ohm for
each um. Its table of moves is generated from a sign-off run's drop tables
and instance power, and the stage routes the moved cells' nets again and
calls the router on (record top-full-16). The final stage makes the supply
stacks' M3 pads taller (below). The p2m top is the ECO of this layout, and
its ECO buffers the nets to the pins that only the p2m bank reads (records
p2m-top-5 and p2m-top-7). Both tops' whole sign-off runs are SIGNOFF OPEN,
the base with 23 checks passing and p2m with 24, and every figure is at
most as bad as before the change:

==============================  ======================  ======================
figure                          base: top-full-17       p2m: p2m-top-8
                                (top-full-11)           (p2m-top-3)
==============================  ======================  ======================
router violations at the end    98 (417)                90 (328)
routing check, shorts           97, 71 (439, 106)       101, 57 (375, 116)
LVS shorts                      65 (77)                 55 (83)
deck markers, rules             62 in 3 (96 in 5)       59 in 1 (96 in 7)
setup at SS                     -230.7 ps (-253.5)      -238.0 ps (-325.6)
hold at FF                      -2.9 ps (-3.2)          -1.9 ps (-2.8)
slew over 0.32 ns at SS         78 pins (94)            80 pins (96)
drop, VDD / VSS                 4.77% / 4.67%           4.79% / 4.67%
                                (6.35% / 5.69%)         (6.36% / 5.67%)
flat setup / hold               -230.5 / -3.0 ps        -237.8 / -2.3 ps
                                (-295.1 / -3.7)         (not run)
==============================  ======================  ======================

Setup is met at TT and hold at SS and TT in both, and the parasitics check
passes; the drop is still over the top's 2% share, on the row channel's
rows east of the middle column channel (commit 2b962a4 for both runs).
Both banks were signed off again with the new
bench on layouts that rebuild to the same DEF (record bank-full-8).

A hit is in its slot seven cycles after it enters the bank, one more than
the specification asks for, so one queue streams at 0.67 lookups a cycle.
It stays an open item.

Metal spacing over the whole die
--------------------------------

The sign-off's deck reads a draw of windows, and its M1 to M3 rules drop
gaps at edges of 36 nm or less. The project's spacing check reads the whole
GDS and every edge, and stands in for it there. The supply stacks' M3 pads
(108 x 34 nm) would face the next tracks' signal wires with short sides 18
nm away, where the kit asks 25 nm, so the final stage lays a box of the
pad's own net over each one, 37 or 38 nm tall, growing each side only as
far as the nearby line ends keep the kit's and the router's spacings. The
check finds no gap beside the pads, five gaps at four M2 places in the base
top and ten gaps in the p2m top, all router violations of the route that
does not close in the south channel (records top-full-17 and p2m-top-8).
Both banks pass the check.
