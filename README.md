# Ashford-KVF

Ashford-KVF is the memory-key validation front end of an 800G RDMA NIC. Three
clients (gather, placement, atomic) send lookups of a 32-bit key, a 64-bit
virtual address, a length, an access type and one of 32 ordering queues, and
each gets back a 48-bit physical address or a fault, in order within its
queue. Eight identical bank partitions (`kvf_bank`, `u_bank0` to `u_bank7`)
cache key contexts and 4 KB translations in SRAM macros, merge misses in
flip-flop merge registers and park lookups in a slot memory. The top
(`kvf_top`) sequences the queues, releases results in order, sends misses to
the host-table fetch engine and holds the AHB-Lite registers. The kit is
ASAP7, at 1.2 GHz (SS, 0.63 V, 100 C). The p2m revision adds six fully
associative 2 MB translations to each bank, in the same outlines and pins.

![Routed top, run top-full-17](doc/layout-top-routed.png)

The routed top of run top-full-17 (commit 2b962a4), drawn by `make
top-picture PICTURE_STAGE=6_final`: banks in two rows of four, the south row
mirrored so that every bank's pins face the row channel, the top's cells in
the 12 um channels, its M7 buses over the banks.

**Version 1.0, with the reset-entry mend. Both revisions of the bank are
signed off (SIGNOFF PASS); the top is not, in either revision.** The top's
detailed route does not close in the middle of its south channel; it
misses setup, hold at FF, slew and the deck's rules, and its drop share on
the row channel's rows. `signoff/pending` lists every open item with its
figure, and the release notes (doc/release-notes.rst) give each one's
cause.

## Targets and measured results

Slacks rest on typical-only SRAM timing views and are estimates.

| target | specification | base | p2m | run and commit | state |
| --- | --- | --- | --- | --- | --- |
| sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with the bench of the ready gates; bank-full-7's layout, rebuilt to the same DEF | SIGNOFF PASS, 30 checks, with the same bench; p2m-full-2's layout, rebuilt to the same DEF | bank-full-8 (commit 1746138); bank-full-8 (commit 85175f7) | met |
| sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 23 pass, 6 open, each listed | SIGNOFF OPEN, 24 pass, 6 open, each listed | top-full-17 and p2m-top-8 (commit 2b962a4), the ECO of top-full-17's layout | open |
| sustained lookups a cycle, keys spread evenly | 3.0 | 3.000 | 3.000 | bench `workload` in bank-full-8, base and p2m (commits 1746138 and 85175f7) | met |
| lookups a cycle, random bank / one queue a client | reported | 2.640 / 2.000 | 2.640 / 2.000 | the same runs, bank-full-8, base and p2m (commits 1746138 and 85175f7) | reported |
| hit in its slot, cycles after it enters the bank | 6 | 7 (done_valid 6 cycles after the lane send); one queue streams at 8/12 = 0.67 lookups a cycle | 7 | 48 hits timed at bank 0 in the workload runs of record tb-bench-6 (commit c2bd952); that probe reached inside the design, which the sign-off refuses, and was taken out, so no check measures it now | open: missed by one cycle |
| line and branch coverage | 90% each | bank 100% / 100%, top 100% / 99.8% | bank 100% / 100%, top 100% / 99.8% | bank-full-8 (commit 1746138), bank-full-8 (p2m, commit 85175f7), top-full-17 and p2m-top-8 (commit 2b962a4) | met |
| mutants caught, all / control | 26 of 30 / 14 of 20 | bank 27 / 19, top 29 / 18 | bank 29 / 19, top 29 / 17 | bank-full-8 (commit 1746138), bank-full-8 (p2m, commit 85175f7), top-full-17 and p2m-top-8 (commit 2b962a4) | met |
| bank setup at SS / hold at FF | >= 0 | +18.8 / +5.3 ps | +23.2 / +11.8 ps | bank-full-7 and p2m-full-2 (commit b0062be); the same in bank-full-8 (commits 1746138 and 85175f7) | met |
| bank partition utilization | base about 59%, p2m at most 64% | 60.1% | 62.7% | make checks-bank on bank-full-7 and p2m-full-2 (commit b0062be); the same on bank-full-8 (commits 1746138 and 85175f7) | met |
| bank static drop | 1.0% | 0.929% | 0.931% | bank-full-7 and p2m-full-2 (commit b0062be); the same in bank-full-8 (commits 1746138 and 85175f7) | met |
| bank macros against the base | every macro in place | reference | 7 of 7 | make check-macros-p2m on p2m-full-2 (commit b0062be) and bank-full-8 (commit 85175f7) | met |
| bank clock at its port registers, SS / FF | p2m within 5 ps of base, or taken up at the top | 242.4 / 144.3 ps | 233.0 / 137.8 ps; the p2m top adds one delay buffer to each bank clock chain (within 1.3 ps) | bank-full-7 and p2m-full-2 (commit b0062be), p2m-top-8 (commit 2b962a4) | taken up at the top |
| top setup at SS / hold, sign-off | >= 0 | -230.7 ps at SS, met at TT (+5.0 ps); hold -2.9 ps at FF, met at SS and TT; output setup -141.0 ps on gth_rsp_pa[0] (setup -253.5 ps, hold at FF -3.2 ps and output setup -235.5 ps at top-full-11) | -238.0 ps at SS, met at TT (+5.6 ps); hold -1.9 ps at FF, met at SS and TT; output setup -143.0 ps on gth_rsp_pa[0] (setup -325.6 ps and hold at FF -2.8 ps at p2m-top-3) | top-full-17 and p2m-top-8 (commit 2b962a4) | open |
| top slew at SS | at most 0.32 ns at every pin | over at 78 pins, worst 0.594 ns (94 pins at top-full-11) | over at 80 pins, worst 0.594 ns (96 at p2m-top-3) | top-full-17 and p2m-top-8 (commit 2b962a4) | open |
| top router violations | 0 | 98 where the rail stage's router calls stop, 71 of them shorts (565 after the detailed route, 150 after the ECO; 417 at top-full-11) | 90 where the ECO's route stops, 57 of them shorts (328 at p2m-top-3) | top-full-17 and p2m-top-8 (commit 2b962a4) | open |
| top routing check, LVS and deck, sign-off | none | routing check 97 with 71 shorts, no open net; LVS 65 shorts; 62 deck markers in 3 rules on the sampled windows (439 / 106, 77 and 96 in 5 at top-full-11) | routing check 101 with 57 shorts, no open net; LVS 55 shorts; 59 deck markers in 1 rule (375 / 116, 83 and 96 in 7 at p2m-top-3) | top-full-17 and p2m-top-8 (commit 2b962a4) | open |
| top static drop at the M8 landings | 2.0% | 4.77% VDD, 4.67% VSS (6.35% and 5.69% at top-full-11) | 4.79% VDD, 4.67% VSS (6.36% and 5.67% at p2m-top-3) | top-full-17 and p2m-top-8 (commit 2b962a4) | open |
| top global-route overflow | 0 | 9,441 first, 13,261 after the repair on it | the base's | top-full-17 (commit 2b962a4; the same placement and global route as top-full-11) | open |
| flat setup and hold across the hierarchy | >= 0 | -230.5 / -3.0 ps on both levels' sign-off parasitics (-295.1 / -3.7 ps at top-full-11) | -237.8 / -2.3 ps | make check-flat-top on top-full-17 and p2m-top-8 (commit 2b962a4) | open |
| metal spacing over the whole die, every edge (project check where the deck does not read) | no gap under the kit's spacing | bank: none; top: 5 gaps at four M2 places of the unclosed route in the south channel, one of 8 nm at (248.967, 5.481) um against 18 nm and three pairs of line ends 26 nm apart against 31 nm | bank: none; top: 10 gaps in the south channel (one M2 gap of 8 nm, seven M2 and one M3 line-end pairs) | make check-spacing-bank on bank-full-8's layouts, rebuilt (commit bf078d6); make check-spacing-top on top-full-17 and p2m-top-8 (commit 2b962a4) | open |
| top port skew at SS | at most 41.65 ps | 39.3 ps | 39.1 ps | top-full-17 and p2m-top-8 (commit 2b962a4) | met |
| SLVT share | at most 32% | bank 1.1%, top 22.2% (final netlist) | bank 0.8%, top 22.2% | make checks on bank-full-8 (commit 1746138), bank-full-8 p2m (commit 85175f7), and the final databases of top-full-17 and p2m-top-8 (commit 2b962a4) | met |
| scan shift through every chain | every chain | bank 4 of 4, top 33 of 33 (final netlist) | bank 4 of 4, top 33 of 33 | make checks on bank-full-8, base and p2m (commits 1746138 and 85175f7), and the final databases of top-full-17 and p2m-top-8 (commit 2b962a4) | met |
| top channels | at most 12 um | 11.904 um | 11.904 um | make check-channels-top on top-full-17 and p2m-top-8 (commit 2b962a4) | met |
| top cells at synthesis | 60,000 limit | 48,926 (the top is placed from the netlist before the ready gates, 46,214, and patched) | the base's | make synth-kvf_top and make placed-synth, commit 5195b9a | met |
| die | twice as wide as tall | 568.704 x 284.352 um | the same | floorplan of top-full-17 (commit 2b962a4) | met |

## Open

Every miss stands in `signoff/pending` with its figure, and the release
notes give each one's cause. In short: the top's route does not close. Any
change to the RTL redraws the whole top's placement, so the top is placed
and routed globally from the netlist before the ready gates, the placement
that routed best, and the gates come in by a functional patch ahead of the
detailed route (eco/README.rst; record top-full-14). The ECO then calls the
router again, with new seeds, keeping each call only if it leaves neither
more violations nor more shorts (record top-full-15); a rail stage moves
eleven cells off the two M1 rails that loaded the supply most, where the
middle column channel meets the row channel, and routes their nets again
(record top-full-16); and the final stage makes the supply stacks' M3 pads
37 or 38 nm tall, so that their sides are long edges under the kit's
spacing rules (record top-full-17). The router's violations, the routing
check's items, the LVS shorts, the deck's M4 and V6 markers and the spacing
check's gaps lie nearly all in the middle of the south channel just above
the client pins, which carries about 744 tracks of the scheduler's and the
sequencer's own wiring across a width of about 410 (record top-cut-1); the
deck's V1 corner markers lie along the channels. Every top figure that the
table gives in brackets for the layouts before the ready gates
(top-full-11, and p2m-top-3 for p2m) is now at most as bad. The
drop at the M8 landings is over the top's 2% share on the row channel's
rows east of the middle column channel, since the channels' cells reach the
straps only over M1 rails. Setup, hold at FF and slew stay open with the
route. A hit reaches its slot one cycle later than the six that the
specification asks for, so one queue streams at 0.67 lookups a cycle.

## Layout

```
rtl/            RTL: kvf_pkg.sv, kvf_top.sv, top/ (top units), bank/ (partition), lib/ (wrappers)
eco/            patches on rtl/: the p2m revision, and the RTL that the base top is placed
                from (its ready gates come in by a functional patch); their make targets
models/         behavioural models of the SRAM macros and the clock gate
model/          reference model (SystemVerilog) and murphi/ (protocol models, make model)
tb/             self-checking top-level testbench, twelve runs for each revision
constraints/    SDC by level and mode (func, shift), and the layout's own copies
flow/           layout flow: setup, floorplan, power grid, placement, clock, route, the top's
                functional patch, ECO, the top's rail stage and its table of cell moves, abstract
scripts/        project checks (scan, SLVT, utilization, channels, clock, macros, flat timing,
                metal spacing),
                flow gate, hand-off checks, report excerpt, pin map, the functional patch and the
                rail stage's moves (`make rail-moves`)
signoff/        sign-off configurations of both revisions, locked limits, open items (pending)
designs/        design descriptions of both levels and revisions
doc/            specification, interface, design review, integration notes, pin map, release notes
runs/           run table (runs.csv), sign-off figures (signoff.csv) and run records
tests/          bad inputs of each own check (make check-cases) and the protocol models' traces
tools/          everything that names the project's synthesis, layout, simulation and
                equivalence tools, with their versions and which tool runs each step
```

## Use

The test command, which CI runs, is `make ci` (scripts/ci.sh): the bench,
mutants and coverage through the sign-off command, synthesis and the flow of
both base levels at full size through the top's final stage, the floorplan
and scan checks, early sign-off on both placed designs, a gate that fails on
negative slack, overflow or router violations that `signoff/pending` does
not list, and the sign-off command's own equivalence checks on each level's
last netlist. On a clean clone of commit bed4472 with an empty HOME it
passed 15 of 15 steps in 112 minutes on eight threads, most of them in the
top's flow (the detailed route's 24 rounds, the ECO's two router calls and
its six seeded calls, the rail stage's call and its six seeded calls, and
the final stage), and it rebuilt top-full-17's final DEF to the same file.

`make signoff` (with `REV=p2m` for the p2m revision) rebuilds each level to
GDS and runs the sign-off command and the project's checks on it, the bank
first. `make handoff` then puts each level's views for the chip into
build/handoff (GDS, LEF, Liberty at three corners, netlist, DEF and database,
the sign-off run's SPEF, report and excerpt, and the SDC of both modes). It
lays nothing out again and stops on any missing or changed input. Other
targets: `make bench` (`REV=p2m` too), `make synth`, `make bank-gds
bank-abstract`, `make top-gds`, `make checks`, `make check-spacing-top`,
`make check-cases`, `make model` (Murphi, needs Debian's rumur) and `make
pin-map`.

The project needs the machine's `signoff` command, which is the project's
sign-off; only SIGNOFF PASS counts as signed off. Its DRC check runs the
flow's KLayout deck on a draw of windows, a fifth of a large die's, and that
deck's M1 to M3 spacing rules drop every gap whose marker touches an edge of
36 nm or less. There the project's spacing check stands in (`make
check-spacing-bank`, part of `make checks-bank` and CI, and `make
check-spacing-top`, which reads the top's GDS and is left out of CI while the
top misses it): it reads the whole die and every edge (record top-full-17).
The tools of each step are listed in tools/README.rst.
