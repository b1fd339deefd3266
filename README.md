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

**Status: not signed off.** No level has had a whole sign-off run yet. The
bank routes; the top's first global route overflows (see below and
`signoff/pending`).

## Targets and measured results

Figures rest on typical-only SRAM timing views, so every slack is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained lookups a cycle, keys spread evenly | 3.0 | 3.000 | bench `workload`, commit b8211f2 (signoff bench and mutants: PASS, clean-clone CI run at cd4aed4 and later) |
| lookups a cycle, random bank | reported against 3 | 2.634 | bench `random_bank`, commit b8211f2 |
| lookups a cycle, one queue per client | reported against 3 (one a queue) | 2.400 (loop of 10 cycles, 0.8 a queue) | bench `one_queue`, commit b8211f2 |
| bank cells at first synthesis, `MERGE_REGS` nearest 35,000 | 35,000 | 34,840 at 18 | base-mr18-1, commit ec645aa |
| top cells at synthesis | 30,000 planned, 60,000 limit | 44,980 | base-mr18-1, commit ec645aa |
| bank setup slack, routed (0.833 ns) | >= 0 | +22.1 ps | base-mr18-1, commit ec645aa |
| bank hold slack, routed | >= 0 | +5.0 ps | base-mr18-1, commit ec645aa |
| bank router violations | 0 | 161 (open) | base-mr18-1, commit ec645aa |
| bank partition utilization (base) | about 59% | 57.5% placed, 61.8% routed | p2m-sizing-1, commit 5680a7e (placed); checks-first, commit 6735583 (routed) |
| bank partition utilization (p2m) | at most 64% | 59.9% placed; routed not run, about 64.4% if it grows as base did (open) | p2m-sizing-1, commit 5680a7e |
| top setup slack at placement | within 5% of the period (-42 ps) | +28.8 ps | top-channel-1/exp-band36, commit 565b0c6 |
| top global-route overflow | 0 | 373,205 (open) | top-channel-1/exp-band36, commit 565b0c6 |
| top channels | at most 12 um | 11.904 um (columns), 11.226 um (row, south) | floorplan of commit a23911c, used by base-mr18-1 |
| die | twice as wide as tall | 568.704 x 284.352 um | floorplan of commit a23911c, used by base-mr18-1 |
| SLVT share | at most 32% | 0% (LVT and RVT only) | base-mr18-1, commit ec645aa |
| static IR drop, timing at FF, DRC, LVS, power | specification's limits | not run | |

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

- The top's 12 um channel plan does not route yet: overflow 373,205 at the
  first global route (run top-channel-1). The plan's fallback was taken as
  3.6 um bands of M6 that each bank leaves to the top, which change no bank
  pin, and the bank pins are frozen. The rest of the overflow is inside the
  top: the south channel's horizontal tracks and the vertical tracks over the
  middle two south banks.
- The bank has 161 router violations at the slot macros' pin stubs.
- The routed bank's equivalence proof against the RTL ended undecided (exit 2
  at its 292 s budget, run base-mr18-1); the top's netlist after global route
  was proved equal in 10 s.
- Not built yet: clock trees at the top, routing and GDS at the top, hand-off
  views, scan shift simulation, four-state reset check, flat timing, IR drop,
  the p2m revision, coverage.
- The mutant run keeps eight survivors (listed in runs and the closing notes),
  which need better tests.
