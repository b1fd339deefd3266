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
ASAP7, at 1.2 GHz (SS, 0.63 V, 100 C).

![Placed top, run top-channel-1/exp-band36](doc/layout-top-placed.png)

The picture is the top after placement in run `top-channel-1/exp-band36` (commit 565b0c6):
banks in two rows of four, top cells in the 12 um channels.

**Status: not signed off.** The bank goes from its netlist to GDS with no
router violations. Its first whole sign-off run (run bank-full-1, commit
a7324e3) failed on structure, electrical, drc, ir and record; the first
three pass in partial runs since. A second whole run (bank-full-2) was
stopped when it found a layout fault in the scan re-stitch, which is fixed
(commit cf6bac4). The third (bank-full-3) passes 25 checks and fails on two
unbuffered scan outputs left by that fix, with the static IR drop (2.72%
against 1%) open. The top is placed and has a clock tree, but its first
global route overflows, so it has no detailed routing, no GDS and no whole
sign-off run yet (see below and `signoff/pending`). RTL freeze has not been
declared.

## Targets and measured results

Figures rest on typical-only SRAM timing views, so every slack is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained lookups a cycle, keys spread evenly | 3.0 | 3.000 | bench `workload`, whole bank sign-off bank-full-1 (commit a7324e3) and CI |
| lookups a cycle, random bank | reported against 3 | 2.634 | bench `random_bank`, commit a7324e3 |
| lookups a cycle, one queue per client | reported against 3 (one a queue) | 2.400 (loop of 10 cycles, 0.8 a queue) | bench `one_queue`, commit a7324e3 |
| line and branch coverage of the bench | 90% each | bank 100% / 100%, top 99.82% / 99.55% | tb-coverage-1, commit 3db24f2 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 18 of 20 at the top (3 survivors with reasons) | tb-mutants-1, commit 0eef1d9 |
| bank cells at first synthesis, `MERGE_REGS` nearest 35,000 | 35,000 | 34,840 at 18 | base-mr18-1, commit ec645aa |
| top cells at synthesis | 30,000 planned, 60,000 limit | 44,980 | base-mr18-1, commit ec645aa |
| bank setup slack at SS, sign-off | >= 0 | +43.3 ps | bank-full-3, commit cf6bac4 |
| bank hold slack at FF, sign-off | >= 0 | +13.0 ps | bank-full-3, commit cf6bac4 |
| bank router violations | 0 | 0 | bank-full-1, commit b71f330 |
| bank's final netlist against the RTL | equal | sign-off rtl and equiv pass | bank-full-2, commit cf6bac4 |
| bank static IR drop | 1.0% (the bank's share of 3%) | 2.72% VDD, 2.73% VSS (open) | bank-full-3, commit cf6bac4 |
| bank DRC, LVS | no class beyond a stock block's | pass, pass | bank-full-3, commit cf6bac4 |
| bank partition utilization (base) | about 59% | 57.5% placed, 60.4% final | p2m-sizing-1, commit 5680a7e (placed); bank-full-2, commit cf6bac4 (final) |
| bank partition utilization (p2m) | at most 64% | 59.9% placed, 63.0% final | p2m-sizing-1; p2m-route-1 second run, commit d252e8b |
| top setup slack at placement | within 5% of the period (-42 ps) | +5.1 ps | top-cts-1/exp-head, commit 34cff8b |
| top setup and hold after the clock tree | >= 0 | -64.2 ps, +1.5 ps (open) | top-cts-1/exp-head, commit 34cff8b |
| top clock skew, top and bank registers | reported | 57.6 ps (insertion 490 to 548 ps) | top-cts-1/exp-cts, commit 1281cd2 |
| flat setup and hold across the hierarchy | >= 0 | -42.5 ps, +3.9 ps, top parasitics estimated (open) | checks-flat-1 (top of commit 1281cd2, bank of commit 5680a7e with the bank flow then uncommitted) |
| top global-route overflow | 0 | 329,344 after the tree (open) | top-cts-1/exp-cts, commit 1281cd2 |
| top channels | at most 12 um | 11.904 um (columns), 11.226 um (row, south) | floorplan of commit a23911c; make check-channels-top |
| die | twice as wide as tall | 568.704 x 284.352 um | floorplan of commit a23911c |
| SLVT share | at most 32% | bank 0.5%, top 26.3% (placed) | make checks at commits b71f330 and 6735583 |
| scan shift through every chain | every chain shifts | bank 4 of 4, top 33 of 33 | checks-first, commit 6735583 |
| no control output unknown after reset | none | none in 200 cycles after the cache clear | tb-reset-check-1, commit ac263b0 |
| top timing at FF, DRC, LVS, IR drop, power | specification's limits | not run (no routed top) | |

## Layout

```
rtl/            RTL: kvf_pkg.sv, kvf_top.sv, top/ (top units), bank/ (partition), lib/ (wrappers)
models/         behavioural models of the SRAM macros and the clock gate
model/          reference model (SystemVerilog) and murphi/ (protocol models, make model)
tb/             self-checking top-level testbench, twelve runs
constraints/    SDC by level and mode (func, shift), and the layout's own copies
flow/           layout flow: setup, floorplan, power grid, placement, clock, route, abstract per level
scripts/        floorplan and scan check, congestion map, landing checks, flow gate
signoff/        sign-off configurations, locked limits, open items (pending)
designs/        design descriptions of both levels
doc/            specification, interface, design review, integration notes
runs/           run table (runs.csv) and records
tools/          everything that names the project's synthesis, layout, simulation and
                equivalence tools, with their versions and which tool runs each step
```

## Use

The test command, which CI runs, is `make ci` (scripts/ci.sh): the bench and
mutants through the sign-off command, synthesis and the flow of both levels at
full size (bank through detailed routing, top through global routing), the
floorplan and scan checks, early sign-off on both placed designs, a gate that
fails on negative slack, overflow or router violations that `signoff/pending`
does not list, and equivalence of each level's last netlist with the RTL.

Other targets: `make bench`, `make synth`, `make bank-route bank-abstract`,
`make top-grt`, `make equiv`, `make model` (Murphi, needs Debian's rumur; run
outside CI), `make checks` (the project's own checks of what sign-off does
not measure: scan shift through every chain, SLVT share, bank utilization,
top channel widths, clock insertion and skew) and `make p2m-check` (the p2m
patch in eco/ applied to a copy, synthesized and placed in the base
floorplan). `make signoff` rebuilds each level to GDS and runs the sign-off
command and the project's checks on it, the bank first; `make handoff` copies
each level's GDS, LEF, Liberty, netlist, SPEF and SDC to build/handoff. Both
stop at the top today, which has no detailed routing (see Open).

The project needs the machine's `signoff` command, which is the project's
sign-off; only SIGNOFF PASS counts as signed off. The tools of each step are
listed in tools/README.rst.

## Open

Every miss stands in `signoff/pending` with its figure. The main ones:

- The top does not route: 329,344 tracks of overflow at global route after
  the tree (run top-cts-1). The bank pins are frozen and each bank leaves
  3.6 um bands of M6 to the top (run top-channel-1); the rest is inside the
  top, in the south channel's horizontal tracks and over the middle two south
  banks. Mirroring the south row cut the overflow by a third but then missed
  timing by 207 ps; the top's loops (sequencer, release scheduler) need to
  stay within one channel for that.
- The top misses setup after its tree (-64.2 ps) on the request lanes into
  the far banks, and flat timing across the hierarchy misses by 42.5 ps on
  the fill and request inputs of banks 4 and 7 (run checks-flat-1).
- The bank's static IR drop is 2.72% against its 1% share (run bank-full-3).
- The p2m bank fits the base outline at 63.0% partition utilization, with
  1.0 point to spare (run p2m-route-1), but has had no sign-off run, and
  its clock insertion is not yet compared with the base's.
- The bank's equivalence proof on the final netlist is undecided (exit 2);
  the sign-off command's own equivalence and RTL checks pass.
- The bank's scan outputs 0 and 1 have no buffer of their own since the
  re-stitch fix (run bank-full-3). No whole run of the top has been made.
- Three mutants survive with the reasons in runs/tb-mutants-1.rst, and two
  branches of the AHB bridge are not reached (runs/tb-coverage-1.rst).
