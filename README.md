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

![Routed top, run top-full-11](doc/layout-top-routed.png)

The routed top of run top-full-11 (commit 7a5f9cf), drawn by `make
top-picture PICTURE_STAGE=6_final`: banks in two rows of four, the south row
mirrored so that every bank's pins face the row channel, the top's cells in
the 12 um channels, its M7 buses over the banks.

**Version 1.0. Both revisions of the bank are signed off (SIGNOFF PASS); the
top is not, in either revision.** The top's detailed route does not close,
and it misses setup, hold, its drop share and the deck's rules in the middle
of its south channel. The release notes (doc/release-notes.rst) list every
open item with its figure and cause.

## Targets and measured results

Slacks rest on typical-only SRAM timing views and are estimates.

| target | specification | base | p2m | run and commit | state |
| --- | --- | --- | --- | --- | --- |
| sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 28 checks; --release passes | SIGNOFF PASS, 29 checks; --release passes | bank-full-7 and p2m-full-2 (commit b0062be) | met |
| sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 23 pass, 6 open (run again whole at commit c9c5992 with the merged bench; the first run at 7a5f9cf failed only on the stale parasitics item) | SIGNOFF FAIL on one stale frozen exception, 23 pass, 6 open; frozen alone passes once it is taken out (commit c9c5992) | top-full-11 (commits 7a5f9cf and c9c5992) and p2m-top-3 (commit be22355) | open |
| sustained lookups a cycle, keys spread evenly | 3.0 | 3.000 | 3.000 | bench `workload` in bank-full-7 and p2m-full-2 (commit b0062be) | met |
| lookups a cycle, random bank / one queue a client | reported | 2.640 / 2.000 | 2.640 / 2.000 | the same runs, bank-full-7 and p2m-full-2 (commit b0062be) | reported |
| line and branch coverage | 90% each | bank 100% / 100%, top 100% / 99.8% | bank 100% / 100%, top 100% / 99.8% | bank-full-7 and p2m-full-2 (commit b0062be); with the bench of commit be22355, the partial runs bank-bench-5 and top-full-11-partial and the whole run p2m-top-3 (all commit be22355) and top-full-11 again (commit c9c5992) | met |
| mutants caught, all / control | 26 of 30 / 14 of 20 | bank 27 / 19, top 29 / 19 | bank 29 / 19, top 29 / 18 | bank-full-7 and p2m-full-2 (commit b0062be), top-full-11 (commits 7a5f9cf and c9c5992), p2m-top-3 (commit be22355) | met; top p2m survivor 96 now caught, 94 shows no port effect (reasoning, no proof) |
| bank setup at SS / hold at FF | >= 0 | +18.8 / +5.3 ps | +23.2 / +11.8 ps | bank-full-7 and p2m-full-2 (commit b0062be) | met |
| bank partition utilization | base about 59%, p2m at most 64% | 60.1% | 62.7% | make checks-bank on bank-full-7 and p2m-full-2 (commit b0062be) | met |
| bank static drop | 1.0% | 0.929% | 0.931% | bank-full-7 and p2m-full-2 (commit b0062be) | met |
| bank macros against the base | every macro in place | reference | 7 of 7 | make check-macros-p2m on p2m-full-2 (commit b0062be) | met |
| bank clock at its port registers, SS / FF | p2m within 5 ps of base, or taken up at the top | 242.4 / 144.3 ps | 233.0 / 137.8 ps; the p2m top adds one delay buffer to each bank clock chain (within 1.2 ps) | bank-full-7 and p2m-full-2 (commit b0062be), p2m-top-3 (commit be22355) | taken up at the top |
| top setup at SS / hold, sign-off | >= 0 | -253.5 ps / -7.3 ps at SS, -3.2 ps at FF | -325.6 ps / -6.5 ps at SS, -2.8 ps at FF | top-full-11 (commits 7a5f9cf and c9c5992) and p2m-top-3 (commit be22355) | open |
| top router violations | 0 | 417 where the router stops (2,605 at top-full-10) | 328 where the ECO's route stops | top-full-11 (commits 7a5f9cf and c9c5992) and p2m-top-3 (commit be22355) | open |
| top static drop at the M8 landings | 2.0% | 6.35% VDD, 5.69% VSS | 6.36% VDD, 5.67% VSS | top-full-11 (commits 7a5f9cf and c9c5992) and p2m-top-3 (commit be22355) | open |
| top global-route overflow | 0 | 9,441 first, 13,261 after the repair on it | the base's | top-full-11 (commit 7a5f9cf) | open |
| flat setup and hold across the hierarchy | >= 0 | -295.1 / -3.7 ps on both levels' sign-off parasitics | not run | make check-flat-top on top-full-11 (commit 7e517a7) | open |
| top port skew at SS | at most 41.65 ps | 40.3 ps | 40.2 ps | top-full-11 (commits 7a5f9cf and c9c5992) and p2m-top-3 (commit be22355) | met |
| SLVT share | at most 32% | bank 1.1%, top 16.4% | bank 0.8% | make checks on bank-full-7 and p2m-full-2 (commit b0062be) and top-full-11 (commit 7e517a7) | met |
| scan shift through every chain | every chain | bank 4 of 4, top 33 of 33 | bank 4 of 4 | make checks on bank-full-7 and p2m-full-2 (commit b0062be) and top-full-11 (commit 7e517a7) | met |
| top channels | at most 12 um | 11.904 um | the base's | make check-channels-top on top-full-11 (commit 7e517a7) | met |
| top cells at synthesis | 60,000 limit | 46,214 | the base's | make synth-kvf_top, commit 54dd487 | met |
| die | twice as wide as tall | 568.704 x 284.352 um | the same | floorplan of top-full-11 (commit 7a5f9cf) | met |

## Open

Every miss stands in `signoff/pending` with its figure, and the release
notes give each one's cause. In short: the top's route does not close. With
the rails' via stacks narrowed (record top-route-1) the router stops at 417
violations where it stopped at 2,605, and the routing check lists 439 with
106 shorts and no open net, most of them in the middle of the south
channel, where the release scheduler's and the sequencer's own wiring asks
for about 744 tracks across a channel that has about 410 (record
top-cut-1). Its setup, hold, slew and deck items stay open with it, and the
p2m top also misses setup on the fill dispatch's page-size register into
the far banks (record p2m-top-3). The top's drop at the M8 landings is over
its 2% share. The bench now makes the synchronisers' late case at the reset
pins, and the first access at the fabric reset bound passes with it (record
tb-bench-5).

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
last netlist. It takes about an hour on eight threads, over its aim of 30
minutes, because the top's detailed route now runs 14 rounds (38 minutes
alone) before it stops (record top-route-1).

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
