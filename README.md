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

![Placed top, run top-full-9](doc/layout-top-placed.png)

The picture is the top after placement in run `top-full-9` (commit edf8c2b):
banks in two rows of four, the south row mirrored so that every bank's pins
face the row channel between the rows, the top's cells in the 12 um column
channels and the south channel, the row channel left to the bank-facing
buses, the wide buses' pins on the south edge and the registers, clocks and
test pins on the north edge. It is drawn by `make top-picture`.

**Status: the bank is signed off (SIGNOFF PASS, run bank-full-6, commit de7eecd); the top is not.** The bank
goes from its netlist to GDS with no router violations, and with M5 strap
pairs over each macro's supply bars its static drop is 0.84% VDD and 0.92%
VSS against its 1% share (run bank-full-6). The top now estimates its wires
from the kit's extraction rules, buffers every port that repair leaves on
logic, and repairs timing on the global route's wires. Its setup at
sign-off went from -487.1 to -258.6 ps at SS and hold from -11.1 to
-14.3 ps at FF, the first on the release scheduler's and completion unit's
detoured wires, the second now on input ports (run top-full-9). Its routing
got worse: the first global route overflows by 9,981 tracks and the
detailed route ends with 4,455 violations (676 at top-full-8), nearly all
in the middle of the south channel. RTL freeze is declared (below); two
RTL changes after it are listed there.

## Targets and measured results

Figures rest on typical-only SRAM timing views, so every slack is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained lookups a cycle, keys spread evenly | 3.0 | 3.000, and 3.000 with each client's queues at 4c+1 to 4c+4, at c+3k and drawn at random | bench `workload`, sign-off bench of runs bench-3 and function-5 (RTL of commit 54dd487), make bench at commit 79dd2c2, and CI |
| lookups a cycle, random bank | reported against 3 | 2.640 | bench `random_bank`, make bench at commit de7eecd |
| lookups a cycle, one queue per client | reported against 3 (one a queue) | 2.000 (loop of 12 cycles, 0.67 a queue) | bench `one_queue`, make bench at commit de7eecd |
| line and branch coverage of the bench | 90% each | bank 100% / 100%, top 100% / 100% | bank-full-6 (commit de7eecd); top bench-3 (commit b007495) and function-5 (RTL of commit 54dd487) |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 29 of 30 and 19 of 20 (one and two more proved equivalent); survivors 3 (an order the interface leaves free) and 108 (proved equivalent in tb-mutants-2) | function-5, RTL of commit 54dd487 |
| bank cells at first synthesis, `MERGE_REGS` nearest 35,000 | 35,000 | 34,840 at 18 | base-mr18-1, commit ec645aa |
| top cells at synthesis | 30,000 planned, 60,000 limit | 46,214 (unit table in the specification, section Floorplan) | make synth-kvf_top, commit 54dd487 |
| bank setup slack at SS, sign-off | >= 0 | +38.2 ps | bank-full-6, commit de7eecd |
| bank hold slack at FF, sign-off | >= 0 | +12.2 ps | bank-full-6, commit de7eecd |
| bank router violations | 0 | 0 | bank-full-6, commit de7eecd |
| top router violations | 0 | 4,455 where the router stops, 5,218 listed by the sign-off's routing check, one net open (open) | top-full-9, commit edf8c2b |
| bank's final netlist against the RTL | equal | sign-off rtl and equiv pass | bank-full-6, commit de7eecd |
| bank static IR drop | 1.0% (the bank's share of 3%) | 0.844% VDD, 0.920% VSS | bank-full-6, commit de7eecd; record bank-ir-2 |
| bank DRC, LVS | no class beyond a stock block's | pass, pass | bank-full-6, commit de7eecd |
| bank partition utilization (base) | about 59% | 57.5% placed, 60.0% final | p2m-sizing-1, commit 5680a7e (placed); make checks-bank on bank-full-6, commit de7eecd (final) |
| bank partition utilization (p2m) | at most 64% | 59.9% placed, 63.0% final | p2m-sizing-1, commit 5680a7e (placed); p2m-route-1 second run, commit d252e8b (final) |
| top setup slack at placement | within 5% of the period (-42 ps) | -39.8 ps | top-full-9, commit edf8c2b |
| top setup and hold after the clock tree | >= 0 | -167.9 ps (open), +1.0 ps | top-full-9, commit edf8c2b |
| top clock skew, top and bank registers | reported | 132.6 ps (insertion 415.5 to 548.2 ps) | make check-clock-top on top-full-9, commit edf8c2b |
| top port skew at SS, sign-off | at most 5% of the period (41.65 ps) from the port registers' mean | 33.7 ps, none of 1,848 port registers over | top-full-9, commit edf8c2b |
| top ports meeting logic with no buffer, sign-off | none | none (200 at top-full-8) | top-full-9, commit edf8c2b |
| top setup at SS and hold at FF, sign-off | >= 0 | -258.6 ps (open; -33.2 ps at TT), -14.3 ps (open) | top-full-9, commit edf8c2b (partial run) |
| top's final netlist against the RTL | equal | sign-off rtl and equiv pass | top-full-9 (--only equiv,rtl), commit edf8c2b |
| flat setup and hold across the hierarchy | >= 0 | -138.7 ps, -6.6 ps (across a bank boundary -69.6 ps, +46.3 ps), top parasitics estimated from the tree database; the routed top's do not extract, for its 1,536 faults (open) | make check-flat-top on top-full-9, commit edf8c2b |
| top global-route overflow | 0 | 9,981 at the first route, 12,237 after the repair on it (open) | top-full-9, commit edf8c2b |
| top channels | at most 12 um | 11.904 um (columns), 11.226 um (row, south) | make check-channels-top on top-full-5, commit e3bc083 |
| die | twice as wide as tall | 568.704 x 284.352 um | floorplan of top-full-5, commit e3bc083 |
| SLVT share | at most 32% | bank 1.1%, top 19.2% (final) | make checks on bank-full-6 (commit de7eecd) and top-full-9 (commit edf8c2b) |
| scan shift through every chain | every chain shifts | bank 4 of 4, top 33 of 33 | make checks on bank-full-6 (commit de7eecd) and top-full-9 (commit edf8c2b) |
| no control output unknown after reset | none | none in 200 cycles after the cache clear | make reset-check at commit 9d5e1cf, and CI at commit 1fd6d32 |
| top static IR drop | 2.0% (the top's share of 3%) | 4.06% VDD, 3.80% VSS (open); 1.65% / 1.47% with a channel grid that was not adopted | top-full-8, commit 3298f12; record top-ir-1 |
| bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass (6 not applicable) | bank-full-6, commit de7eecd |
| top sign-off | SIGNOFF PASS | not run whole on top-full-9; its partial run (routing, slack, electrical, clocks, placement, lvs, parasitics, corners) passes placement, corners and clocks, every port now has its buffer, and it fails parasitics on one open net; the last whole run (top-full-8) failed | top-full-9, commit edf8c2b; top-full-8, commit 3298f12 |

## RTL freeze

RTL freeze is declared on the RTL of commit 018591b, the last change to
rtl/. Later RTL changes need a reason from a report, a review or a failing
test. Coverage of the bench is checked in CI from the freeze on. The
outlines are frozen with it, and the p2m revision keeps them:

| level | die | core | partition utilization |
| --- | --- | --- | --- |
| bank (`kvf_bank`) | 133.248 x 130.950 um | (1.080, 1.080) to (132.138, 129.870) um, 477 rows | base 60.0% (bank-full-6, commit de7eecd), p2m 63.0% (p2m-route-1, commit d252e8b, before the bank's macro straps) |
| top (`kvf_top`) | 568.704 x 284.352 um | the die; banks flush with its edges, channels 11.904 um (columns) and 11.226 um (row and south) | not a partition |

The top's layout is not closed at the freeze (see Open), and what is left
points to the layout rather than the RTL: the crowded middle of the south
channel and a timing repair on the routed wires (run top-full-8). The RTL
changes that earlier runs suggested were tried as what-ifs at global route
over four draws of the placer, and none held: the fill bus in two beats
lowered the mean overflow by a fifth, and the fill and miss buses both in
two beats did not lower it at all (runs top-full-6 and top-full-7), where
keeping the row channel free of cells cut it to a quarter (run
top-full-8). Moving the sequencer's slot records into the banks would
change the bank's pins, which are frozen.

Changes to the RTL after the freeze, each with its reason:

| commit | change | reason | state |
| --- | --- | --- | --- |
| 7c735a9 | release pick over two registers | placed paths of 735 to 771 ps in cells (record top-plan-1) | taken back in 54dd487: a client's rate fell to 2.18 when its queues straddle two groups of four, and the overflow rose (record top-release-1) |
| 54dd487 | response FIFOs of nine entries, fill dispatch tags for 18 registers | the size derivation (specification, section Floorplan): the tenth entry and two tag registers served no function | kept; workload 3.000, and 2.669 with eight entries |
| b007495 | a simulation-only late edge in the synchroniser wrappers | the fabric reset bound was never exercised | taken back in de7eecd: under random initial values the gate-level simulation stalled every AHB access (record tb-bench-3) |

The sign-off's equiv and rtl checks pass on the top's netlist of 54dd487
(run top-full-9).

## Layout

```
rtl/            RTL: kvf_pkg.sv, kvf_top.sv, top/ (top units), bank/ (partition), lib/ (wrappers)
models/         behavioural models of the SRAM macros and the clock gate
model/          reference model (SystemVerilog) and murphi/ (protocol models, make model)
tb/             self-checking top-level testbench, twelve runs
constraints/    SDC by level and mode (func, shift), and the layout's own copies
flow/           layout flow: setup, floorplan, power grid, placement, clock, route, abstract per level
scripts/        floorplan and scan check, congestion map, landing checks, flow gate, hand-off
                checks, report excerpt and pin map
signoff/        sign-off configurations, locked limits, open items (pending)
designs/        design descriptions of both levels
doc/            specification, interface, design review, integration notes, pin map (generated)
runs/           run table (runs.csv) and records
tests/          the project's own test inputs: cases/ (bad inputs of each own check, `make check-cases`,
                and the protocol models' counterexample traces)
tools/          everything that names the project's synthesis, layout, simulation and
                equivalence tools, with their versions and which tool runs each step
```

## Use

The test command, which CI runs, is `make ci` (scripts/ci.sh): the bench and
mutants through the sign-off command, synthesis and the flow of both levels at
full size through detailed routing at both levels, the
floorplan and scan checks, early sign-off on both placed designs, a gate that
fails on negative slack, overflow or router violations that `signoff/pending`
does not list, and the sign-off command's own equivalence checks (`--only
equiv,rtl`) on each level's last netlist. The top's bench, mutants and
coverage run beside its flow, on cores of their own.

Other targets: `make bench`, `make synth`, `make bank-route bank-abstract`,
`make top-route`, `make top-gds`, `make check-cases` (each own check on its bad inputs from tests/cases, against a built tree), `make model` (Murphi, needs Debian's rumur; run
outside CI), `make checks` (the project's own checks of what sign-off does
not measure: scan shift through every chain, SLVT share, bank utilization,
top channel widths, clock insertion and skew) and `make p2m-check` (the p2m
patch in eco/ applied to a copy, synthesized and placed in the base
floorplan). `make signoff` rebuilds each level to GDS and runs the sign-off
command and the project's checks on it, the bank first. `make handoff` puts
each level's views for the chip into build/handoff (GDS, LEF, Liberty at
three corners, netlist, DEF and database, the sign-off run's SPEF, report and
a short excerpt of it, and the SDC of both modes). It lays nothing out again,
checks first that the layout is the one that the level's sign-off run read,
and stops on any missing input. It writes only the top's LEF and Liberty
(`make top-abstract`), from the parasitics of the top's sign-off run. `make
pin-map PIN_MAP_RUN=...` writes the top's pin map into doc/ from its routed
DEF. The top's GDS is built from a detailed route that does not close (see
Open), and its flat timing then stops, since its parasitics do not extract.

The project needs the machine's `signoff` command, which is the project's
sign-off; only SIGNOFF PASS counts as signed off. The tools of each step are
listed in tools/README.rst.

## Open

Every miss stands in `signoff/pending` with its figure. The main ones:

- The top does not route clean. Its first global route overflows by 9,981
  tracks and the detailed route ends with 4,455 violations, 428 shorts and
  one open net, nearly all in the middle of the south channel, where the
  release scheduler, the completion unit and part of the sequencer fill
  about 70% of the rows (run top-full-9). The repair on the global route,
  the port buffers and the extraction-based estimates that brought setup
  from -487 to -259 ps cost overflow against top-full-8's 5,676. Density
  ceilings, a placement plan with the bank ports in the row channel and
  upper layers for long nets each moved the congestion elsewhere (record
  top-plan-1). What is left points to the size of the top's logic in
  channels of at most 12 um (specification, section Floorplan).
- The top misses setup by 259 ps at SS and hold by 14 ps at FF after
  routing (run top-full-9), on wires that detour round that congestion and
  on the buses that cross the die to the far banks. No stage repairs the
  routed wires while the route does not close, so the ECO stage waits and
  the final stage takes the detailed route.
- The release scheduler's pick takes more than three quarters of the
  period in cells. Its split over two registers lost the sustained rate
  when a client's queues straddle groups of four and was taken back
  (record top-release-1); the bench now measures that case.
- Flat timing across the hierarchy can use only estimated top parasitics,
  since the routed top's 1,536 faults stop extraction: -138.7 ps setup and
  -6.6 ps hold (run top-full-9).
- The top's static IR drop was not measured again (4.06% / 3.80% at
  top-full-8 against its 2% share). A channel grid met the share as the
  sign-off feeds it but was not adopted for its routing cost, and fed at
  the M8 landings it still read about 2.6% by the router's estimate, which
  the top's sign-off configuration does not model (record top-ir-1).
- The top has had no whole sign-off run since top-full-8. On top-full-9
  its drc, ir, gatesim, crossings and power were not run; equiv and rtl
  pass in a run of their own.
- The synchronisers' late case is not simulated, so the fabric reset bound
  is tested only where the design meets it early (record tb-bench-3).
- The top's hand-off views describe its unclosed route, and their minimum
  `core_clk` period is 1,092.0 ps at SS (record handoff-1). No p2m view
  exists yet, and `make handoff REV=p2m` stops on its missing inputs.
- The p2m bank fits the base outline at 63.0% partition utilization (run
  p2m-route-1, before the bank's macro straps), but has had no sign-off run,
  and its clock insertion is not yet compared with the base's.
