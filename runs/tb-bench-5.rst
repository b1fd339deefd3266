tb-bench-5: the synchronisers' late case at the reset pins
==========================================================

The interface lets the AHB-Lite manager drive its first address phase after
a fabric reset at the fifth rising edge of ``fabric_clk``, one edge later
than the synchroniser and the bridge's reset copy need, because the first
synchroniser flop may resolve late when the pin rises close to an edge. The
bench already drove its first access at that bound, but the late case never
happened in simulation. The delay that tb-bench-3 put into the synchroniser
wrappers for it was taken out again, because its delayed copy started at a
random value in the netlist simulations. So the bench could not tell the
fifth edge from the fourth, and the open item ``bench.fabric_release`` said
so.

The late case is now made at the design's reset ports, in the bench.

The model
---------

Each reset pin passes through a small bench module, ``kvf_tb_release``, on
its way to ``kvf_top``. It opens a window 100 ps before every rising edge of
its own clock. When the pin rises inside the window in functional mode, the
run draws whether the release is late. A late release is held from the
design until 20 ps after the edge. A test can also ask for the next release
to be late or on time. Falls pass at once, and in test mode the port follows
the pin exactly.

We checked that this gives what a late first flop gives, and nothing else:

* In the RTL each reset pin has one load, its own ``kvf_reset_sync``. In
  functional mode the pin reaches the logic only through the two flops and
  the test-mode mux. Holding the pin low through edge E keeps both flops
  cleared at E, so the first flop loads 1 at E+1 and the second at E+2. A
  first flop that resolves to 0 at E gives exactly that sequence, and no
  other flop sees the pin.
* The core reset reaches the fabric half only through the core synchroniser's
  output and the bridge's ``kvf_sync``, so a late core release moves that
  crossing by one core edge, as it would in silicon.
* In test mode the pins bypass the synchronisers, and the model does nothing
  there.
* The sign-off's netlist simulations use this same bench. The model only
  moves a port edge, by at most 120 ps and to 20 ps after a clock edge, so a
  zero-delay netlist sees an ordinary input. The model's state is set in
  ``initial`` blocks, and its draw has its own generator seeded from
  ``+seed``, so random fills of the bench's variables and the reseeding of
  ``$urandom`` leave it alone. As a stand-in, reset_xfer, resets, registers
  and random passed from ``+verilator+rand+reset+2`` with two random seeds,
  and reset_xfer from all ones. The sign-off's gatesim itself was not run,
  because this build has no synthesized or routed netlist.

The width of the window is the bench's choice. Without delays only the edge
at which the design sees the release matters, so the width sets only how
often a release falls inside it.

One release in the resets run came exactly at a core edge, where it raced
the synchroniser's flops in the simulator. It now comes 100 ps later.

The tests
---------

The reset_xfer run now releases the fabric reset 69 times with a read of ID
or a write of PD[29] queued for the bound: 25 times from 10 ps to 1.21 ns
before an edge in steps of 50 ps, 20 times from 5 ps to 95 ps (each offset
once late and once on time), and 24 times at random offsets, half of them
inside the window. Every release elsewhere in the runs is drawn too. A
core-reset sweep follows, with 16 releases 5 ps to 75 ps before a core edge,
late and on time in turn, each with an ID read at the eighth ``fabric_clk``
edge, which the interface (section Core reset) says is served normally.

Runs
----

All runs were made on the working tree at commit 5462f1a with this work's
edits, and the before figures from an export of 5462f1a itself::

    make bench BENCH_JOBS=3
    make bench BENCH_JOBS=3 REV=p2m
    build/tb/obj/kvf_tb +verilator+seed+1 +test=reset_xfer +seed=1 +period_ns=0.833 [+fabric_first_edge=4]
    signoff run signoff/kvf_top.toml -D rev=base --only lock,design,bench,coverage --out build/so-bench-top -j 4

Run so-bench-top-head is the same sign-off command on the export. All 12
base runs and all 13 p2m runs of ``make bench`` passed, and the sign-off
gave (its lock check had no locked limits to compare in that build, and was
not applicable)::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 73 s

The reset_xfer run of seed 1 ends with::

    cycle 26245: late case: core reset 8 of 16 releases in the window taken late, fabric reset 26 of 43

Seeds 2 and 3 took 17 of 35 and 21 of 39 fabric releases late, and passed.
With the access one edge earlier (``+fabric_first_edge=4``, not in the
suite) the run fails, each time on a late release::

    ERROR cycle 2002: ID read at the bound after a release 60 ps before an edge, taken an edge late: error 0 data 00000092
    ERROR cycle 3255: PD[29] after a write at the bound, release 5 ps before an edge, taken an edge late read 00000d88, expected 0000042f
    ERROR cycle 3350: ID read at the bound after a release 15 ps before an edge, taken an edge late: error 0 data 00000534
    ERROR cycle 3444: PD[29] after a write at the bound, release 25 ps before an edge, taken an edge late read 00000534, expected 00000be9
    ERROR cycle 3539: ID read at the bound after a release 35 ps before an edge, taken an edge late: error 0 data 00000829
    BENCH FAIL (5 errors)

The bench stops at five errors. On-time releases in the window (10 ps in
the first sweep, for one) pass at the fourth edge, so only the late case
needs the fifth. Before this work the same run passed at the fourth edge.

The core sweep has far more room. We built reset_xfer against copies of the
RTL, outside the checkout's ``rtl/``, whose core reset synchroniser had more
flops. With six, eight and nine it passed. With ten it failed, again only on
late releases::

    ERROR cycle 5728: ID read at the eighth fabric edge after a core release 5 ps before an edge, taken an edge late: ERROR
    ERROR cycle 7247: ID read at the eighth fabric edge after a core release 25 ps before an edge, taken an edge late: ERROR

So the check can fail, but the eighth-edge bound leaves the design about
seven core edges to spare, and the sweep does not show that the core bound
needs the late edge.

Results
-------

============================================  ======================  ======================
figure                                        before (5462f1a)        after
============================================  ======================  ======================
fabric releases in the window, reset_xfer     none modelled           43, 26 taken late
core releases in the window, reset_xfer       none modelled           16, 8 taken late
reset_xfer with ``+fabric_first_edge=4``      BENCH PASS              BENCH FAIL (5 errors)
reset_xfer cycles                             17,765                  26,245
resets cycles                                 21,324                  21,318
``make bench``, sum of the 12 base runs       15.4 s                  18.2 s
sign-off bench                                16 of 16                16 of 16
sign-off lines                                100% (1158/1158)        100% (1158/1158)
sign-off branches                             99.78% (458/459)        99.78% (458/459)
============================================  ======================  ======================

The run times depend on how busy the machine is. The other ten runs print
exactly the cycles they printed before. The branch still missed is the
bridge's DRAIN wait (``kvf_ahb_bridge.sv`` line 114, ``else``) in both runs.

What is still not covered
-------------------------

* The core reset's late case comes only in its directed sweep. Every other
  core release falls 50 to 250 ps after a core edge, because ``hold_low``
  waits for the core edges last, so none lands in the window.
* Outside reset_xfer, no release of seed 1 fell in the window (the resets
  and random runs report 0 of 0).
* The data synchronisers (``kvf_sync``, for the bridge's handshake and the
  core reset into the fabric domain) have no late case, because they sit
  inside the design, which the bench may not reach. This is why the DRAIN
  wait branch stays unreached.
* The sign-off's gatesim was not run, so the model's behaviour on the
  netlists rests on the reasoning above and the random-start runs.
