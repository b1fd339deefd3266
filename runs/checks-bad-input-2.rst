checks-bad-input-2: each of the project's own checks on a broken input
======================================================================

Every check in ``scripts/checks.mk`` must be seen to fail. We took the clean build of commit
6735583 that ``checks-first`` reports on, broke a copy of one input by hand for each check, and
ran the check's target on the copy, by pointing ``BUILD`` and ``REV`` at it (for example
``make check-scan-bank BUILD=<copies> REV=se-tied``). Each target exited with an error and
printed the lines below. The same targets pass on the unbroken inputs.

=====================  =========================================================  ==============
Check                  Copy                                                       Result
=====================  =========================================================  ==============
scan, bank             ``SE`` of one flop of chain 2 tied to a TIELO net           FAIL, chain 2
scan, bank             ``SI`` of one flop of chain 1 moved to its ``D`` net        FAIL, chain 1
scan, top              ``u_bank0`` ``scan_in[0]`` and ``[1]`` swapped              FAIL, chains 0, 1
scan, bank             one cell renamed to a master that has no model             FAIL, no run
scan, bank             no netlist                                                 FAIL, no run
SLVT share             every second RVT logic cell made SLVT                      FAIL, 48.2%
utilization            every ``BUFx2`` of the routed bank made ``BUFx12f``         FAIL, 66.0%
channels               ``u_bank1`` moved 3 um west                                FAIL, 14.904 um
clock                  ``CLK`` of one flop disconnected in the bank's ``4_cts``    FAIL, 1 pin
clock, top             the flow's bank view, written before the tree              FAIL
clock, top             no database after the top's tree                           FAIL, no run
=====================  =========================================================  ==============

Scan shift
----------

With ``SE`` tied low, ``u_retry.u_list.store[125][2]`` takes its functional input, which is
unknown from the start, so chain 2 never delivers a bit. The netlist trace cannot see this, and
the simulation does::

    pass scan: chain 1: length 2827, inverting, 66 bits out as sent
    FAIL scan: chain 2: length 2827, inverting: 66 of 66 bits wrong (66 unknown); the output fits no length
    FAIL scan kvf_bank: 3 of 4 chains shift, 2892 shift clocks, lengths 2827 to 2828

With ``SI`` of ``u_merge.g_reg[12].fill_q[147]`` on its ``D`` net, the chain is cut there. That
net happened to be a buffered output of a chain 2 flop, so the trace of chain 1 runs into
chain 2, and the check stops before simulating::

    FAIL scan: chain 1 broken after 4721 flops from scan_out: starts at scan_in[2]
    scan: 11309 scan flops, 10410 on the 4 chains as traced
    FAIL scan: \fill_frame_q[3]$_DFF_P_ is on no chain
    FAIL scan: 2793 scan flops are on two chains
    FAIL scan: 1 of 4 chains broken, 899 scan flops on no chain, 2793 on two

In the top netlist with two of ``u_bank0``'s chain inputs swapped, the top's chains 0 and 1 each
end in the other's bank chain::

    FAIL scan: chain 0 broken after 3180 flops from scan_out: starts at scan_in[1]
    FAIL scan: chain 1 broken after 3180 flops from scan_out: starts at scan_in[0]
    FAIL scan: 2 of 33 chains broken, 0 scan flops on no chain

A cell without a model stops the simulator (``FAIL scan: the simulation stopped``), and a missing
netlist stops the script (``FAIL scan: no netlist ...``). An inversion that the netlist does not
explain has no copy of its own: an inverter added by hand is counted by the trace and expected, so
only a cell model that inverts where its netlist does not would show it, as a chain that fits its
length with the other parity.

SLVT share, utilization and channels
------------------------------------

::

    FAIL slvt kvf_bank: 48.2% SLVT (20392 of 42305 standard cells; LVT 1809, RVT 20104; 46296 fill, decap and tap cells left out), limit 32%
    FAIL utilization kvf_bank: 66.0% (42305 cells 7765.6 um2 and 2693 taps 78.5 um2 over 11891.6 um2: core 16879.0 less 7 macros with 2.0 um halos 4987.4), limit 64%
    FAIL channels kvf_top: u_bank1 east to u_bank2 14.904 um
    FAIL channels kvf_top: widest gap 14.904 um over 22 gaps around 8 banks, 1 wider than the limit of 12 um

Moving ``u_bank1`` west narrows the channel to ``u_bank0`` to 8.904 um, which passes, and widens
the one to ``u_bank2``.

Clock insertion
---------------

The flop with its clock pin disconnected is found, and the figures of the others still print::

    clock kvf_bank core_clk: insertion 226.6 to 260.8 ps, skew 34.2 ps over registers and macros
    FAIL clock kvf_bank: 1 register clock pins with no clock, first {u_merge.g_reg[5].key_q[6]$_DFF_P_/CLK}

At the top, the bank's own tree is read from its slow view. The flow writes that view from
``3_3_place``, so it gives no tree inside the bank, and the top check refuses it rather than count
the banks' registers at the bank's pin. It was run on the placed top, since the top has no tree
(``scripts/clock_latency.tcl`` in the router with ``DATABASE`` set to the top's ``3_3_place.odb``)::

    FAIL clock kvf_top: the view of kvf_bank gives no clock tree inside it: it was written before the tree

and ``make check-clock-top`` itself fails today with ``FAIL clock kvf_top: no file
build/kvf_top-base/4_cts.odb``.
