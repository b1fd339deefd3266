tb-bench-6: reset entry at the ports, and the hit latency at a bank
===================================================================

No port may take a transfer while the logic behind it is in reset
(Ashford-KVF interface, section Resets). Both reset pins are asserted
asynchronously, but at commit 37cef33 the client skid buffers, the fill
dispatch's skid buffer and the AHB-Lite bridge's control flops were reset
from register copies of the synchronisers' outputs, one edge behind the pin.
So ``X_req_ready`` and ``fill_ready`` stayed high at the first two
``core_clk`` edges after ``core_rst_n`` fell, and ``ahb_hreadyout`` could
stay low at the first ``fabric_clk`` edge after ``fabric_rst_n`` fell.
Commit c2bd952 gates the ready outputs and the bridge's response with the
synchronisers' own outputs. The bench passed both commits, because it judged
the core ports only from the fourth edge with the pin low and the bridge
from the third fabric edge after the fall.

The checks
----------

The bench now takes the time of each fall from the pin and judges every
rising edge after it. ``X_req_ready`` and ``fill_ready`` must be low from
the first edge, ``X_rsp_valid`` and ``miss_valid`` from the third, and
``ahb_hreadyout`` high with ``ahb_hresp`` low from the first fabric edge. A
lookup or fill transferred after the fall fails with its tag. Such a lookup
is not given to the reference model, so no response is expected for it. Many
older tests drop a pin in the time step of a clock edge, where the monitor
can see the pin low before the design does. That edge counts as before the
fall, which is what the design sees.

The resets run adds twelve core resets at phases across a core cycle (5 ps
after an edge, 5 ps before the next, and at random in between), held 16, 24
or 32 core edges. Each waits, for up to 400 cycles, for a cycle in which
all three links offer a lookup and are ready and the fetch engine model
offers a fill. The model now holds a fill on offer until its next falling
clock edge, so that a fall in the second half of a cycle meets a fill at
the first edge. The reset_xfer run places the fabric fall in each of 22 fabric cycles of a PD write and of
an ID read, 44 falls in all, at the same three kinds of phase.

The workload run ends with 48 lookups of bank 0's warm pages, one every 12
cycles. A monitor reads only bank 0's ports (``req_valid``, ``req_slot``,
``req_credit``, ``done_valid`` and ``done_slot``), so that the bench can
still be built with the bank's netlist in its place. It times a lookup that is alone in its cycle and
finds every earlier lookup credited, so that the drop-off FIFO is empty,
from the cycle of its lane send to ``done_valid`` for its slot.

Runs
----

All runs were made with seed 1 (and seed 2 for random) at 0.833 ns::

    make bench REV=base BUILD=/var/cache/kvf-exp/tb-build BENCH_JOBS=3
    make p2m-rtl bench REV=p2m BUILD=/var/cache/kvf-exp/tb-build BENCH_JOBS=3
    make reset-check BUILD=/var/cache/kvf-exp/tb-build
    /var/cache/kvf-exp/tb-build/tb/obj/kvf_tb +verilator+seed+1 +test=resets +seed=1 +period_ns=0.833 +max_errors=100000

The runs at 37cef33 used an export of that commit with this branch's
``tb/`` copied in, and the before figures come from exports of both commits
with their own bench. ``+max_errors`` lifts the bench's stop at five errors,
to count every failure.

At 37cef33 resets, reset_xfer and random:2 fail, and the other nine base
runs pass. The resets run stops at::

    ERROR cycle 411: fill_ready high at rising edge 1 after core_rst_n fell
    ERROR cycle 412: fill_ready high at rising edge 2 after core_rst_n fell
    ERROR cycle 1225: gth_req_ready high at rising edge 1 after core_rst_n fell
    ERROR cycle 1225: plc_req_ready high at rising edge 1 after core_rst_n fell
    ERROR cycle 1225: atm_req_ready high at rising edge 1 after core_rst_n fell
    BENCH FAIL (5 errors)

With the limit lifted it has 390 errors. In the twelve-reset sweep every
reset fell with all three links ready and a fill on offer, and the block
took lookups after the fall in each of them::

    core reset 1 fell 829 ps into a cycle, lookups waiting on 3 links (3 ready), a fill on offer: X_req_ready high at 6 link-edges after the fall, fill_ready at 2, 7 transfers
    ERROR cycle 7840: gth lookup tag 88 transferred at rising edge 1 after core_rst_n fell, never answered
    ERROR cycle 8413: fill tag 80 transferred at rising edge 1 after core_rst_n fell

Over the sweep ``X_req_ready`` was high on 36 link-edges at the first edge
and 34 at the second, and ``fill_ready`` on 8 edges at each. 70 lookups and
3 fills were transferred after the fall, each fill in a reset that fell
829 ps into a cycle. No ``X_rsp_valid`` or ``miss_valid`` error came up at
the third edge or later. random:2 fails once, at its one core reset in phase
4 (``fill_ready high at rising edge 2 after core_rst_n fell``), and random:1
has no core reset.

reset_xfer stops at the fabric sweep's fifth failure::

    ERROR cycle 379: ahb_hreadyout 0 ahb_hresp 0 at rising edge 1 after fabric_rst_n fell in data cycle 1 of a write of 178
    ERROR cycle 451: ahb_hreadyout 0 ahb_hresp 0 at rising edge 1 after fabric_rst_n fell in data cycle 2 of a write of 178

With the limit lifted, 14 of the 44 fabric falls fail, exactly those in data
cycles 1 to 7 of the write and of the read, the cycles with
``ahb_hreadyout`` low. The falls in an address phase (2), in data cycle 8,
the last (2), and on an idle bus (26) pass there too. The run prints these
places with ``+verbose``.

At c2bd952 all twelve base runs and all thirteen p2m runs pass, and the
four-state reset check passes::

    resets:1           1.70 s  BENCH PASS
    reset_xfer:1       1.30 s  BENCH PASS
    p2m:1              0.78 s  BENCH PASS
    RESET CHECK PASS: no control output X or Z in 200 core cycles after the cache clear

The same sweep there reads ``X_req_ready high at 0 link-edges after the
fall, fill_ready at 0, 0 transfers`` for all twelve resets, each with three
links ready and a fill on offer.

Hit latency
-----------

All 48 timed hits gave the same figure in the base and p2m runs of
tb-bench-6 at c2bd952, and in the base run at 37cef33::

    cycle 9330: 48 hits timed at bank 0's ports, done_valid 6 to 6 cycles after the send
    FIGURE hit_done_cycles 6
    FIGURE hit_slot_cycles 7

A lookup sent in cycle s has ``done_valid`` in s+6 and its result in the
slot memory at the end of s+7, seven cycles after it lands in the lane
register. This agrees with the bank partition's timing table in the
interface. The Ashford-KVF specification (section Pipeline) asks for the
end of the sixth cycle, so the bank misses that bound by one cycle, and
this stays a listed miss. The bench reports the figure and does not judge
it. In scratch copies outside the checkout, a bank whose ``done_valid``
came one cycle later gave ``hit_done_cycles 7``, and a monitor pointed at
bank 1 failed with ``no hit into an empty drop-off FIFO timed at bank 0's
ports``.

The sign-off command's design check then refused the bench at both levels
(``bench/inside``: five places where the bench reaches inside the design,
all ``dut.u_bank0``), because a bench may not reach inside the design. The
probe was taken out again (commit b6142d9), so no run measures the hit
latency now, and the figure above stands from these runs.

Results
-------

=============================================  ==========================  ============================
figure                                         before (bench of c2bd952)   after
=============================================  ==========================  ============================
base runs on the RTL of 37cef33                12 of 12 pass               9 of 12 pass
base runs on the RTL of c2bd952                12 of 12 pass               12 of 12 pass
p2m runs on the RTL of c2bd952                 not run                     13 of 13 pass
first core edge judged after the fall          fourth                      first (ready), third (valid)
first fabric edge judged after the fall        third                       first
core resets with the fall placed in a cycle    none                        12
fabric falls placed in an access               20, writes only             44, writes and reads
sweep at 37cef33, ready link-edges after fall  not run                     70
sweep at 37cef33, transfers after the fall     not run                     73
hit_done_cycles, hit_slot_cycles               not measured                6, 7
resets cycles                                  21,333                      29,249
reset_xfer cycles                              26,759                      28,551
workload cycles                                8,746                       9,334
sum of the 12 base runs                        9.3 s                       9.7 s
=============================================  ==========================  ============================

The run times depend on how busy the machine is. The other nine runs print
the cycles they printed before.

What was not checked
--------------------

* The sign-off was not run, so its gate-level simulations, its coverage and
  the bench's build against the bank's netlist were not seen. Mutants were
  not run.
* Only seeds 1 and 2 were run, and no run started from random or all-ones
  register values beyond the suite's own.
* A fall in the time step of a clock edge is taken as before that edge.
  Only falls placed between edges test the first edge after the fall
  exactly.
* The core sweep chooses its fall from the design's own ready outputs. A
  design that held ready low for other reasons would only make the sweep
  wait, up to 400 cycles, and the run fails only when no reset of the
  twelve meets the condition.
* A response transferred at the first two core edges after the fall is not
  judged, as before.
* The hit monitor takes the drop-off FIFO as empty when every earlier
  lookup has returned its credit, as the interface's credit rule gives. It
  times only hits of bank 0 (no immediate faults, no other bank), and only
  in the workload run.
* In random:2 at 37cef33 ``fill_ready`` was high at the second edge after a
  fall but low at the first. That is the bug as described: the skid
  buffer's reset is synchronous and comes from the register copy, so its
  ready clears only at the second edge, and it was low at the first edge
  because the buffer was full then.
* These runs were made at c2bd952, where the main synchroniser gates the
  ready outputs. The next commit gives each ready pin group a synchroniser
  of its own (for timing), and the whole base and p2m bench passes there
  too, with the same hit figures (run on commit 01a84ab).
* The run table has no columns for bench runs, so this run has no line in
  it.
