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

![Placed top, run top-full-3](doc/layout-top-placed.png)

The picture is the top after placement in run `top-full-3` (commit 18c9656):
banks in two rows of four, the top's cells in the 12 um channels, the wide
buses' pins on the south edge and the registers, clocks and test pins on the
north edge. It is drawn by `make top-picture`.

**Status: not signed off.** The bank goes from its netlist to GDS with no
router violations, and its fourth whole sign-off run (run bank-full-4,
commit 8816a89) passes every check but the static IR drop, which is open
(2.72% against the bank's 1% share, on slot macros that the limits take at
7.78 mW each where the specification says 1.2 mW). The top is routed and
has a GDS, but its global route overflows (195,339), so detailed routing
stops with 471,141 violations; its first whole sign-off run (run top-full-3,
commit 18c9656) lists every fault of that layout (see below and
`signoff/pending`). The top's overflow comes from one-cycle loops between
units that keep their logic in the middle of the south half (run
top-struct-1), and the fix is in the top's RTL, so RTL freeze has not been
declared.

## Targets and measured results

Figures rest on typical-only SRAM timing views, so every slack is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained lookups a cycle, keys spread evenly | 3.0 | 3.000 | bench `workload`, whole sign-off runs bank-full-4 (commit 8816a89) and top-full-3 (commit 18c9656), and CI |
| lookups a cycle, random bank | reported against 3 | 2.634 | bench `random_bank`, top-full-3, commit 18c9656 |
| lookups a cycle, one queue per client | reported against 3 (one a queue) | 2.400 (loop of 10 cycles, 0.8 a queue) | bench `one_queue`, top-full-3, commit 18c9656 |
| line and branch coverage of the bench | 90% each | bank 100% / 100%, top 99.82% / 99.55% | bank-full-4 (commit 8816a89), top-full-3 (commit 18c9656) |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 18 of 20 at the top (survivors with reasons in tb-mutants-1) | top-full-3, commit 18c9656 |
| bank cells at first synthesis, `MERGE_REGS` nearest 35,000 | 35,000 | 34,840 at 18 | base-mr18-1, commit ec645aa |
| top cells at synthesis | 30,000 planned, 60,000 limit | 44,980 | base-mr18-1, commit ec645aa |
| bank setup slack at SS, sign-off | >= 0 | +32.7 ps | bank-full-4, commit 8816a89 |
| bank hold slack at FF, sign-off | >= 0 | +10.8 ps | bank-full-4, commit 8816a89 |
| bank router violations | 0 | 0 | bank-full-4, commit 8816a89 |
| top router violations | 0 | 471,141, 2 nets unrouted (open) | top-full-3, commit 18c9656 |
| bank's final netlist against the RTL | equal | sign-off rtl and equiv pass; the project's own proof passes (14 s) | bank-full-4 and equiv-layout-2, commit 8816a89 |
| bank static IR drop | 1.0% (the bank's share of 3%) | 2.72% VDD, 2.73% VSS, slot macros at 7.78 mW (open) | bank-full-4, commit 8816a89 |
| bank DRC, LVS | no class beyond a stock block's | pass, pass | bank-full-4, commit 8816a89 |
| bank partition utilization (base) | about 59% | 57.5% placed, 60.4% final | p2m-sizing-1, commit 5680a7e (placed); make checks-bank on the bank of bank-full-4, commit 8816a89 (final) |
| bank partition utilization (p2m) | at most 64% | 59.9% placed, 63.0% final | p2m-sizing-1; p2m-route-1 second run, commit d252e8b |
| top setup slack at placement | within 5% of the period (-42 ps) | +29.4 ps | top-full-3, commit 18c9656 |
| top setup and hold after the clock tree | >= 0 | +0.6 ps, +5.4 ps | top-full-3, commit 18c9656 |
| top clock skew, top and bank registers | reported | 74.0 ps (insertion 467 to 541 ps) | make check-clock-top on top-full-3, commit 18c9656 |
| flat setup and hold across the hierarchy | >= 0 | +1.7 ps, -3.9 ps, top parasitics estimated; the routed top's do not extract (open) | make check-flat-top on top-full-3, commit 18c9656 |
| top global-route overflow | 0 | 195,339 (open) | top-full-3, commit 18c9656 |
| top channels | at most 12 um | 11.904 um (columns), 11.226 um (row, south) | floorplan of commit a23911c; make check-channels-top |
| die | twice as wide as tall | 568.704 x 284.352 um | floorplan of commit a23911c |
| SLVT share | at most 32% | bank 0.4%, top 25.7% (placed) | make checks on top-full-3, commit 18c9656 |
| scan shift through every chain | every chain shifts | bank 4 of 4, top 33 of 33 | make checks on top-full-3, commit 18c9656 |
| no control output unknown after reset | none | none in 200 cycles after the cache clear | make reset-check at commit 18c9656, and CI |
| top static IR drop | 2.0% (the top's share of 3%) | 5.74% VDD, 5.18% VSS (open) | top-full-3, commit 18c9656 |
| top sign-off | SIGNOFF PASS | FAIL: 19 checks pass; routing, ir, drc, lvs, parasitics, slack, electrical and levels fail with the route (open); equiv and rtl pass in a later partial run | top-full-3, commit 18c9656; equiv and rtl at commit 3309054 |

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
full size through detailed routing at both levels, the
floorplan and scan checks, early sign-off on both placed designs, a gate that
fails on negative slack, overflow or router violations that `signoff/pending`
does not list, and equivalence of each level's last netlist with the RTL.

Other targets: `make bench`, `make synth`, `make bank-route bank-abstract`,
`make top-route`, `make top-gds`, `make equiv`, `make model` (Murphi, needs Debian's rumur; run
outside CI), `make checks` (the project's own checks of what sign-off does
not measure: scan shift through every chain, SLVT share, bank utilization,
top channel widths, clock insertion and skew) and `make p2m-check` (the p2m
patch in eco/ applied to a copy, synthesized and placed in the base
floorplan). `make signoff` rebuilds each level to GDS and runs the sign-off
command and the project's checks on it, the bank first; `make handoff` copies
each level's GDS, LEF, Liberty, netlist, SPEF and SDC to build/handoff. The
top's GDS is built from a detailed route that does not close (see Open), and
its flat timing then stops, since its parasitics do not extract.

The project needs the machine's `signoff` command, which is the project's
sign-off; only SIGNOFF PASS counts as signed off. The tools of each step are
listed in tools/README.rst.

## Open

Every miss stands in `signoff/pending` with its figure. The main ones:

- The top does not route: 195,339 tracks of overflow at global route (run
  top-full-3) and 471,141 violations where the detailed router stops. Run
  top-struct-1 traced the overflow to one-cycle loops between the
  sequencer's window, the release scheduler, the bank ports and the miss
  arbiter, which keep their logic in the middle of the south half, whose
  channel then carries about twice its tracks. Eight placement trials did
  not close it. The next step is registered crossings on those loops in the
  top's RTL, so that each bank's port registers can stand beside their bank,
  and a miss arbiter and result path that combine the banks of one half
  before they cross the middle; RTL freeze waits for it.
- Every layout check of the top's sign-off fails with the route (shorts,
  opens, slew, setup at -351 ps on detoured wires), and its static IR drop
  is 5.7% against the top's 2% share: the channels' cells reach the M7
  straps only over M1 rails (run top-full-3).
- Flat timing across the hierarchy can use only estimated top parasitics,
  since the routed top's shorts stop extraction: +1.7 ps setup, -3.9 ps hold
  on an ingress input.
- The bank's static IR drop is 2.72% against its 1% share. The limits add
  their 1.2 mW to each slot macro's Liberty power (6.58 mW on the workload)
  where the specification takes the macro at 1.2 mW in all.
- The top's clock tree is the tree builder's, not the plan's own trunk and
  H-tree, and its insertion (467 to 541 ps) follows the banks' own.
- The p2m bank fits the base outline at 63.0% partition utilization (run
  p2m-route-1), but has had no sign-off run, and its clock insertion is not
  yet compared with the base's.
- Three mutants survive with the reasons in runs/tb-mutants-1.rst, and two
  branches of the AHB bridge are not reached (runs/tb-coverage-1.rst).
