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

![Routed top, run top-full-13](doc/layout-top-routed.png)

The routed top of run top-full-13 (commit 1746138), drawn by `make
top-picture PICTURE_STAGE=6_final`: banks in two rows of four, the south row
mirrored so that every bank's pins face the row channel, the top's cells in
the 12 um channels, its M7 buses over the banks.

**Version 1.0, with the reset-entry mend. Both revisions of the bank are
signed off (SIGNOFF PASS); the top is not, in either revision.** The top's
detailed route does not close, and it misses setup, hold, its drop share and
the deck's rules in the middle of its south channel. The release notes (doc/release-notes.rst) list every
open item with its figure and cause.

## Targets and measured results

Slacks rest on typical-only SRAM timing views and are estimates.

| target | specification | base | p2m | run and commit | state |
| --- | --- | --- | --- | --- | --- |
| sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with the bench of the ready gates; bank-full-7's layout, rebuilt to the same DEF | SIGNOFF PASS, 30 checks, with the same bench; p2m-full-2's layout, rebuilt to the same DEF | bank-full-8 (commit 1746138); bank-full-8 (commit 85175f7) | met |
| sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 22 pass, 7 open, each listed (run again whole at commit 880e040; the first run at 85175f7 failed only on the open net, which the open list named after that run began) | SIGNOFF OPEN, 24 pass, 6 open, each listed (a first run failed power and levels, which read the p2m bank's report before that bank was signed off here) | top-full-13 (commits 85175f7 and 880e040) and p2m-top-4 (commit 85175f7) | open |
| sustained lookups a cycle, keys spread evenly | 3.0 | 3.000 | 3.000 | bench `workload` in bank-full-8, base and p2m (commits 1746138 and 85175f7) | met |
| lookups a cycle, random bank / one queue a client | reported | 2.640 / 2.000 | 2.640 / 2.000 | the same runs, bank-full-8, base and p2m (commits 1746138 and 85175f7) | reported |
| hit in its slot, cycles after it enters the bank | 6 | 7 (done_valid 6 cycles after the lane send); one queue streams at 8/12 = 0.67 lookups a cycle | 7 | 48 hits timed at bank 0 in the workload runs of record tb-bench-6 (commit c2bd952); that probe reached inside the design, which the sign-off refuses, and was taken out, so no check measures it now | open: missed by one cycle |
| line and branch coverage | 90% each | bank 100% / 100%, top 100% / 99.8% | bank 100% / 100%, top 100% / 99.8% | bank-full-8 (commit 1746138), top-full-13 (commit 85175f7), bank-full-8 (p2m, commit 85175f7) and p2m-top-4 (commit 85175f7) | met |
| mutants caught, all / control | 26 of 30 / 14 of 20 | bank 27 / 19, top 29 / 18 | bank 29 / 19, top 29 / 17 | bank-full-8 (commit 1746138), top-full-13 (commit 85175f7), bank-full-8 (p2m) and p2m-top-4 (commit 85175f7) | met |
| bank setup at SS / hold at FF | >= 0 | +18.8 / +5.3 ps | +23.2 / +11.8 ps | bank-full-7 and p2m-full-2 (commit b0062be); the same in bank-full-8 (commits 1746138 and 85175f7) | met |
| bank partition utilization | base about 59%, p2m at most 64% | 60.1% | 62.7% | make checks-bank on bank-full-7 and p2m-full-2 (commit b0062be); the same on bank-full-8 (commits 1746138 and 85175f7) | met |
| bank static drop | 1.0% | 0.929% | 0.931% | bank-full-7 and p2m-full-2 (commit b0062be); the same in bank-full-8 (commits 1746138 and 85175f7) | met |
| bank macros against the base | every macro in place | reference | 7 of 7 | make check-macros-p2m on p2m-full-2 (commit b0062be) and bank-full-8 (commit 85175f7) | met |
| bank clock at its port registers, SS / FF | p2m within 5 ps of base, or taken up at the top | 242.4 / 144.3 ps | 233.0 / 137.8 ps; the p2m top adds one delay buffer to each bank clock chain (within 1.1 ps) | bank-full-7 and p2m-full-2 (commit b0062be), p2m-top-4 (commit 85175f7) | taken up at the top |
| top setup at SS / hold, sign-off | >= 0 | -225.2 ps / -0.9 ps at SS, -9.8 ps at FF; output setup -10.2 ps on atm_req_ready; met at TT (+11.3 ps) | -352.0 ps / -0.2 ps at SS, -8.2 ps at FF; -15.5 ps at TT (fill_page_2m into the far banks); output setup -10.4 ps | top-full-13 (commit 85175f7) and p2m-top-4 (commit 85175f7) | open |
| top router violations | 0 | 8,106 where the router stops after five rounds (417 at top-full-11, another netlist and placement) | 8,736 where the ECO's route stops | top-full-13 (commit 1746138) and p2m-top-4 (commit 85175f7) | open |
| top static drop at the M8 landings | 2.0% | 6.35% VDD, 5.28% VSS | 6.30% VDD, 5.25% VSS | top-full-13 (commit 85175f7) and p2m-top-4 (commit 85175f7) | open |
| top global-route overflow | 0 | 10,380 first, 16,227 after the repair on it | the base's | top-full-13 (commit 1746138) | open |
| flat setup and hold across the hierarchy | >= 0 | -225.1 / -9.9 ps on both levels' sign-off parasitics | -349.7 / -8.3 ps (bus_page_2m into u_bank4, atm_req_key[27]) | make check-flat-top on top-full-13 and p2m-top-4 (commit 85175f7) | open |
| top port skew at SS | at most 41.65 ps | 39.9 ps | 36.5 ps | top-full-13 (commit 85175f7) and p2m-top-4 (commit 85175f7) | met |
| SLVT share | at most 32% | bank 1.1%, top 22.7% (final netlist; 15.7% placed) | bank 0.8% | make checks on bank-full-8 (commit 1746138), bank-full-8 p2m (commit 85175f7) and top-full-13's final database (commit 85175f7) | met |
| scan shift through every chain | every chain | bank 4 of 4, top 33 of 33 (final netlist) | bank 4 of 4 | make checks on bank-full-8, base and p2m (commits 1746138 and 85175f7), and top-full-13's final database (commit 85175f7) | met |
| top channels | at most 12 um | 11.904 um | the base's | make check-channels-top on top-full-13 (commit 85175f7) | met |
| top cells at synthesis | 60,000 limit | 48,926 | the base's | make synth-kvf_top, commit b6142d9 | met |
| die | twice as wide as tall | 568.704 x 284.352 um | the same | floorplan of top-full-13 (commit 1746138) | met |

## Open

Every miss stands in `signoff/pending` with its figure, and the release
notes give each one's cause. In short: the top's route does not close. The
ready gates changed the netlist throughout, and the best of its three
placement draws crowds the middle of the south channel more than
top-full-11's did (16,227 tracks of overflow after the repair on the global
route against 13,261), so the router now stops at 8,106 violations
(417 before), the routing check lists 9,735 with 2,338 shorts and one open
net, and LVS 301 shorts (record top-full-13). That channel carries about
744 tracks of the scheduler's and the sequencer's own wiring across a width
of about 410 (record top-cut-1). Setup, hold, slew and the deck's items
stay open with the route, and the p2m top also misses setup on the fill
dispatch's page-size register into the far banks. The top's drop at the M8
landings is over its 2% share. A hit reaches its slot one cycle later than
the six that the specification asks for, so one queue streams at 0.67
lookups a cycle.

## Layout

```
rtl/            RTL: kvf_pkg.sv, kvf_top.sv, top/ (top units), bank/ (partition), lib/ (wrappers)
eco/            the p2m revision as a patch on rtl/, and its make targets
models/         behavioural models of the SRAM macros and the clock gate
model/          reference model (SystemVerilog) and murphi/ (protocol models, make model)
tb/             self-checking top-level testbench, twelve runs for each revision
constraints/    SDC by level and mode (func, shift), and the layout's own copies
flow/           layout flow: setup, floorplan, power grid, placement, clock, route, ECO, abstract
scripts/        project checks (scan, SLVT, utilization, channels, clock, macros, flat timing),
                flow gate, hand-off checks, report excerpt and pin map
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
both base levels at full size through detailed routing, the floorplan and
scan checks, early sign-off on both placed designs, a gate that fails on
negative slack, overflow or router violations that `signoff/pending` does
not list, and the sign-off command's own equivalence checks on each level's
last netlist. On a clean clone with an empty HOME at commit e2295e0 it
passed 15 of 15 steps in about 26 minutes on eight threads, within its aim
of 30, and rebuilt top-full-13's final DEF to the same file; the top's
detailed route now stops after five rounds (it ran 14, and CI about an
hour, at top-full-11).

`make signoff` (with `REV=p2m` for the p2m revision) rebuilds each level to
GDS and runs the sign-off command and the project's checks on it, the bank
first. `make handoff` then puts each level's views for the chip into
build/handoff (GDS, LEF, Liberty at three corners, netlist, DEF and database,
the sign-off run's SPEF, report and excerpt, and the SDC of both modes). It
lays nothing out again and stops on any missing or changed input. Other
targets: `make bench` (`REV=p2m` too), `make synth`, `make bank-gds
bank-abstract`, `make top-gds`, `make checks`, `make check-cases`, `make
model` (Murphi, needs Debian's rumur) and `make pin-map`.

The project needs the machine's `signoff` command, which is the project's
sign-off; only SIGNOFF PASS counts as signed off. The tools of each step are
listed in tools/README.rst.
