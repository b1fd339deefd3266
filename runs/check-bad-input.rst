check-bad-input: the floorplan check on a broken bank
=====================================================

The floorplan and scan check must be seen to fail. We took the placed bank of
``bank-trial-1`` (``3_3_place.def``) and broke three rules in a copy by hand:
the context macro turned from ``FS`` to ``FN`` (its pins then face the east
edge), ``core_clk`` moved 24 um west of the middle, and one ``SI`` connection
removed from the netlist.

The check was run on the copy with the bank's settings::

    LEVEL=kvf_bank REV=base DEF=<copy>/3_3_place.def LEFS="<the three macro LEFs>" \
    SETTINGS=flow/kvf_bank/setup.tcl PLATFORM_DIR=$FLOW_HOME/platforms/asap7 TOP_LAYER=M6 \
    openroad -exit scripts/check_floorplan.tcl

It exited 1 with six failures, each one of the three faults::

    FAIL macros: u_ctx_ram.u_ram (fakeram_256x128) MY, 0.020 um from the east core edge, pins toward the logic in R0 MX
    FAIL pins: {core_rst_n core_clk scan_en test_mode scan_in* scan_out*} from 40.140 follows {cfg_* inv_*} ending at 63.180
    FAIL pins: core_clk at 40.140, the middle at 64.032
    FAIL chains: 4 chains hold 7284 of 9459 scan flops, lengths 189 2365 2365 2365
    FAIL chains: chain lengths differ by 2176
    FAIL chains: chain links: {scan_out[0] is driven by flop:fill_frame_q\[1\]$_DFFE_PP_, not by the chain's last flop}
    check_floorplan kvf_bank-base: 42 checks, 6 failed

The unbroken DEF passes all 42 checks. A first try that turned the macro to
``N`` passed the orientation rule, which is right: R0 also keeps the pins on
the west side, toward the logic. An earlier version of the check also failed
on a good bank, because it stripped the escapes from a flop name behind a
buffer at ``scan_out``; that was a fault of the check and was mended.
