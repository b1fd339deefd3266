tb-reset-check-1: the four-state reset check, on the RTL and on a broken copy
===========================================================================

The reset check simulates ``kvf_top`` with its macro models in four states,
so that every register and memory starts as X. Both resets are held low
from time zero for their minimum lengths (16 ``core_clk`` and 8
``fabric_clk`` rising edges, from Ashford-KVF interface, section Resets) and
released together. Every input stays idle: no lookups, no fills, the AHB-Lite
bus idle, ``miss_ready`` and the ``X_rsp_ready`` inputs high, ``scan_en``
and ``test_mode`` low. From the 281st ``core_clk`` cycle after the release,
the latest that ``X_req_ready`` may rise, the testbench samples these
outputs between clock edges for 200 cycles:

==========================================  ==================================================
group                                       outputs
==========================================  ==================================================
top, core domain                            ``gth_``, ``plc_``, ``atm_`` ``req_ready`` and
                                            ``rsp_valid``, ``miss_valid``, ``fill_ready``,
                                            ``scan_out[32:0]``
top, fabric domain                          ``ahb_hreadyout``, ``ahb_hresp``
each bank ``u_bank0`` to ``u_bank7``        ``req_credit``, ``done_valid``, ``res_valid``,
                                            ``miss_valid``, ``fill_ready``, ``stat_ready``,
                                            ``stat_inv_busy``, ``stat_replay_wait``,
                                            ``scan_out[3:0]``
==========================================  ==================================================

It fails on any sample that is X or Z, on a client ready that is not 1 by
then, and on a start in which the bank outputs and ``ahb_hreadyout`` are
already known before the first clock edge (a simulator that starts from
zeros would prove nothing). The make target fails unless the simulator exits
0 and the last ``RESET CHECK`` line of its log is the pass line, so a missing
simulator, a compile error or a cut run fails too. ``make reset-check``
runs it, and the simulator's command line stands with the tools.

Runs
----

Both runs were made from a clean export of commit ac263b0.

=========================  ==========================================  ========
input                      result                                      exit
=========================  ==========================================  ========
RTL of ac263b0             pass, no X or Z in 200 cycles               0
copy with one reset gone   fail, 1,600 samples X                       2
=========================  ==========================================  ========

The broken copy differs from the RTL in one line: the reset of
``stat_inv_busy`` in ``kvf_bank_clear`` was deleted. That register holds
its own value while no deregistration runs, so an X start stays X. The
check named it in every bank from the first judged cycle::

    RESET CHECK: u_bank0.stat_inv_busy is x at core cycle 281 after the resets end
    RESET CHECK: u_bank1.stat_inv_busy is x at core cycle 281 after the resets end
    RESET CHECK: u_bank2.stat_inv_busy is x at core cycle 281 after the resets end
    ...
    ERROR: tb/kvf_reset_tb.sv:194: RESET CHECK: 1600 samples of control outputs were X or Z
    RESET CHECK FAIL
    reset-check: FAIL (simulator exit 1), log in build/tb-reset-bad-ac263b0/run/sim.log

The same target with the simulator's name replaced by one that does not
exist also failed (exit 127 from the shell, reported as a failure).

What is not checked
-------------------

The check idles after the reset, so a control output that turns X only once
traffic reaches uninitialised data (the slot memory, the data registers
without reset) is not judged here. It judges only the RTL, not the
netlists. The status register's DEREG_BUSY bit is not read over the bus;
the broken copy shows that an X there is seen at the banks' ports instead.
