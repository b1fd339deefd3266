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

![Placed top, run top-full-6](doc/layout-top-placed.png)

The picture is the top after placement in run `top-full-6` (commit 36f2b57):
banks in two rows of four, the south row mirrored so that every bank's pins
face the row channel between the rows, the top's cells in the 12 um
channels, the wide buses' pins on the south edge and the registers, clocks
and test pins on the north edge. It is drawn by `make top-picture`.

**Status: not signed off.** The bank goes from its netlist to GDS with no
router violations, and its fifth whole sign-off run (run bank-full-5,
commit 7eae150) passes every check but the static IR drop, which is open
(2.72% against the bank's 1% share, on slot macros that the limits take at
7.78 mW each where the specification says 1.2 mW). The top is routed and
has a GDS, but its global route still overflows (37,987), so detailed
routing stops with 6,369 violations (run top-full-6). Its clock is now the
plan's trunk and H-tree, which fails the sign-off's port skew check. The south row of
banks is now mirrored, so that every bank's pins face the row channel, and
the top's release loop has registered crossings (design review, finding
22), which took the overflow from 195,339 and the router's violations from
471,141 (runs top-mirror-1, top-full-4, top-full-5 and top-full-6). RTL freeze has not been
declared, because the top's layout does not close yet.

## Targets and measured results

Figures rest on typical-only SRAM timing views, so every slack is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained lookups a cycle, keys spread evenly | 3.0 | 3.000 | bench `workload`, whole sign-off runs bank-full-5 (commit 7eae150) and top-full-5 (commit e3bc083), and CI |
| lookups a cycle, random bank | reported against 3 | 2.640 | bench `random_bank`, bank-full-5, commit 7eae150 |
| lookups a cycle, one queue per client | reported against 3 (one a queue) | 2.000 (loop of 12 cycles, 0.67 a queue) | bench `one_queue`, bank-full-5, commit 7eae150 |
| line and branch coverage of the bench | 90% each | bank 100% / 100%, top 99.83% / 99.56% | bank-full-5 (commit 7eae150) and top-full-5 (commit e3bc083) |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30 (one more proved equivalent) and 17 of 20 at the top; five survivors, reasons in runs/tb-mutants-2.rst | top-full-5, commit e3bc083; tb-mutants-2, commit d8b590f |
| bank cells at first synthesis, `MERGE_REGS` nearest 35,000 | 35,000 | 34,840 at 18 | base-mr18-1, commit ec645aa |
| top cells at synthesis | 30,000 planned, 60,000 limit | 49,813 | top-full-5, commit e3bc083 |
| bank setup slack at SS, sign-off | >= 0 | +32.7 ps | bank-full-5, commit 7eae150 |
| bank hold slack at FF, sign-off | >= 0 | +10.8 ps | bank-full-5, commit 7eae150 |
| bank router violations | 0 | 0 | bank-full-5, commit 7eae150 |
| top router violations | 0 | 6,369, none unrouted (open) | top-full-6, commit 36f2b57 |
| bank's final netlist against the RTL | equal | sign-off rtl and equiv pass; the project's own proof passes (14 s) | bank-full-5, commit 7eae150; own proof equiv-layout-2, commit 8816a89 |
| bank static IR drop | 1.0% (the bank's share of 3%) | 2.72% VDD, 2.73% VSS, slot macros at 7.78 mW (open) | bank-full-5, commit 7eae150 |
| bank DRC, LVS | no class beyond a stock block's | pass, pass | bank-full-5, commit 7eae150 |
| bank partition utilization (base) | about 59% | 57.5% placed, 60.4% final | p2m-sizing-1, commit 5680a7e (placed); make checks-bank on bank-full-5, commit 7eae150 (final) |
| bank partition utilization (p2m) | at most 64% | 59.9% placed, 63.0% final | p2m-sizing-1, commit 5680a7e (placed); p2m-route-1 second run, commit d252e8b (final) |
| top setup slack at placement | within 5% of the period (-42 ps) | -75.9 ps (open) | top-full-6, commit 36f2b57 |
| top setup and hold after the clock tree | >= 0 | -137.7 ps (open), +5.9 ps | top-full-6, commit 36f2b57 |
| top clock skew, top and bank registers | reported | 98.6 ps (insertion 452 to 551 ps) | make check-clock-top on top-full-6, commit 36f2b57 |
| top port skew at SS, sign-off | at most 5% of the period (41.65 ps) from the port registers' mean | 56.7 ps, 49 of 1,855 port registers over (open) | top-full-6, commit 36f2b57 |
| top setup at SS and hold at FF, sign-off | >= 0 | -334.4 ps (open), -16.4 ps (open) | top-full-6, commit 36f2b57 |
| top's final netlist against the RTL | equal | sign-off rtl and equiv pass; the project's own proof ends undecided at 260 s (open) | top-full-6, commit 36f2b57; own proof in CI at commit 1adb8a8 |
| flat setup and hold across the hierarchy | >= 0 | -169.9 ps, -11.7 ps (across a bank boundary -61.2 ps, +13.4 ps), top parasitics estimated; the routed top's do not extract (open) | make check-flat-top on top-full-6, commit 36f2b57 |
| top global-route overflow | 0 | 37,987 (open) | top-full-6, commit 36f2b57 |
| top channels | at most 12 um | 11.904 um (columns), 11.226 um (row, south) | make check-channels-top on top-full-5, commit e3bc083 |
| die | twice as wide as tall | 568.704 x 284.352 um | floorplan of top-full-5, commit e3bc083 |
| SLVT share | at most 32% | bank 0.4%, top 19.3% (final) | make checks on bank-full-5 (commit 7eae150) and top-full-6 (commit 36f2b57) |
| scan shift through every chain | every chain shifts | bank 4 of 4, top 33 of 33 | make checks on bank-full-5 (commit 7eae150) and top-full-6 (commit 36f2b57) |
| no control output unknown after reset | none | none in 200 cycles after the cache clear | make reset-check at commit 9d5e1cf, and CI at commit 1fd6d32 |
| top static IR drop | 2.0% (the top's share of 3%) | 5.72% VDD, 4.58% VSS (open) | top-full-6, commit 36f2b57 |
| top sign-off | SIGNOFF PASS | FAIL (open): 21 checks pass (equiv, rtl, gatesim, coverage, mutants, crossings, sdc, power, parasitics and more); clocks fails on port skew with the H-tree; routing, ir, drc, lvs, slack, electrical and levels are open with the route | top-full-6, commit 36f2b57 |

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

- The top does not route clean: 37,987 tracks of overflow at global route
  and 6,369 violations where the detailed router stops (run top-full-6).
  With the south row mirrored, the row channel and the M6 bands beside it
  carry every bank-facing bus, and the sequencer (17,492 cells, most of them
  writing the 256 slot records) and the release scheduler (7,435), half of
  the top's cells, spread along the channels (run top-mirror-1). A further
  trial of placement settings did not go below about 57,000 on the
  netlist of the change, and the placer's draw alone moves the overflow
  between 38,213 and 109,154 on one netlist (run top-full-6). The top's ECO stage waits for a route that
  closes: on this one its repairs made it worse (run top-full-4).
- The top misses setup by about 330 ps after routing (the assignment
  registers to the far banks' request lanes, inside the release scheduler,
  the response FIFOs at the client pins) and hold by 16 ps at the banks'
  result pins (run top-full-6).
  Every layout check of its sign-off run fails with the route (shorts,
  spacing, slew). Its static IR drop is 5.7% VDD and 4.6% VSS against the
  top's 2% share, where cells crowd in the channels: they reach the M7
  straps, 16 um apart, only over M1 rails and the via stacks at each strap (runs
  top-full-4, top-full-5 and top-full-6).
- Flat timing across the hierarchy can use only estimated top parasitics
  where the routed top's shorts stop extraction.
- The bank's static IR drop is 2.72% against its 1% share. The limits add
  their 1.2 mW to each slot macro's Liberty power (6.58 mW on the workload)
  where the specification takes the macro at 1.2 mW in all.
- The top's clock is the plan's trunk and H-tree (run top-full-6), but its
  taps are balanced on the mean of all their registers, so the port
  registers along the south edge miss the sign-off's port skew (56.7 ps
  against 41.65 at SS), and the skew over both levels grew from 69.0 to
  98.6 ps.
- The p2m bank fits the base outline at 63.0% partition utilization (run
  p2m-route-1), but has had no sign-off run, and its clock insertion is not
  yet compared with the base's.
- Five mutants survive at the top, with the reasons in runs/tb-mutants-2.rst
  (three equivalent, one an order that the interface leaves free, one seen
  only in test mode), and two branches of the AHB bridge are not reached
  (runs/tb-coverage-1.rst).
- RTL freeze is not declared, because the top's layout may still ask for
  RTL changes (the sequencer's slot records are the next candidate).
