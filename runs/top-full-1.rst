top-full-1: the top's first whole sign-off runs
================================================

The top was taken through detailed routing, the final stage and the GDS
merge (``make top-gds``) and given whole sign-off runs, so that every fault
of the routed top is known. Its global route still overflows
(``top-struct-1``), and the detailed router stops after its second pass, so
the layout is a record of its faults and not a candidate for sign-off. Each
run rebuilt the top from a clean build folder at 8 threads.

Runs
----

===========  =======  ================================================================
run          commit   result
===========  =======  ================================================================
top-full-1   98d018a  stopped after structure and crossings had failed (below)
top-full-2   6edfce9  stopped in drc, after the checks below had run
top-full-3   18c9656  whole run, with ``--record`` (below)
===========  =======  ================================================================

``top-full-1`` found two faults that had passed every earlier check::

    FAIL  structure    5 of 6 items passed, 36 s
          fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input":
          ahb_hburst[0], ahb_hburst[1], ahb_hburst[2], ahb_hprot[0], ahb_hprot[1] and 3 more
    FAIL  crossings    5 of 7 items passed, 105 s
          fail synchroniser/u_ahb_bridge.xfer_req: u_ahb_bridge.xfer_req to u_regfile.u_sync.stage[0]:
          stage 1 of 2 (u_regfile.u_sync.stage[0]) must feed one flip-flop of its own clock and nothing else,
          and feeds scan_out[31], u_regfile.u_sync.stage[1]

The unread inputs are the AHB-Lite burst, protection and ``htrans[0]``
inputs, which the interface says the bridge ignores; they are listed with
that reason. Chain 31 ended on a synchroniser's first stage because the
top's pattern for those stages was written as one string and lost its
escapes when read as a list, so it matched nothing, in the flow and in the
floorplan check alike. With the pattern as a list of its own (commit
603a7d3) the floorplan check fails on that build::

    FAIL chains: chain links: {chain 31 ends on u_regfile.u_sync.stage\[0\]$_SDFF_PP0_, a synchroniser's first stage}
    check_floorplan kvf_top-base: 45 checks, 1 failed

The same run's crossing check also failed its reset entry: the fabric
reset's synchroniser clears as the pin falls, and the AHB bridge took its
output as a synchronous reset, so the raw pin reached the D inputs of the
bridge's control flops. Three fixes were tried:

=====================================================  ==================================================
change                                                 outcome
=====================================================  ==================================================
synchroniser that samples the pin both ways            bench fails ``resets`` and ``reset_xfer``:
                                                       ``ahb_hreadyout`` low at the third event of a
                                                       fabric reset; not kept
bridge control reset asynchronously from the           crossings still fail (``top-full-2``, commit
synchroniser (commit 72f96b5)                          72f96b5): the clear reaches the same flops
that, from a fabric-domain copy of the reset           crossings pass (trial layout, ``--only
(commit 18c9656)                                       crossings``); with the bridge's own synchroniser
                                                       unreset the bench passes
=====================================================  ==================================================

The copy delays the bridge's release by one fabric edge, so the interface
now asks the manager to stay idle to the fifth edge after ``fabric_rst_n``
rises. The bench still drives its first access at the fourth edge, which the
design meets in simulation, where the synchroniser never needs its extra
edge. ``top-full-2`` also failed equiv and rtl on the bank instances' scan
inputs, which the RTL ties to the top's scan ports and the chains rewire;
they are now listed under ``[[inserted]]`` (commit aa212a6).

The whole run
-------------

``top-full-3`` ran every check on the top of commit 18c9656 (49 minutes,
``-j 8``), and wrote its figures to ``runs/signoff.csv``::

    signoff run signoff/kvf_top.toml -D rev=base -j 8 --record
    SIGNOFF FAIL kvf_top-base (not signed off): 19 passed; failed: equiv, rtl, routing, ir, drc, lvs,
    parasitics, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Lock, design, bench, coverage, mutants, gatesim, structure, crossings,
placement, macros, grid, size, corners, power, clocks, sdc, constrained,
exceptions and goals pass. Every layout check fails with the route, which
does not close::

    FAIL  slack        39 of 48 items passed, 414 s
          fail setup/func/SS: -0.35111 ns (at least 0), u_sequencer.asg_len[2]$_DFF_P_/QN to u_bank3/req_len[2];
          3735 of 27845 endpoints miss, by 262.7 ns in all
          fail hold/func/FF: -0.025483 ns (at least 0), gth_req_tag[6] to u_gth_ingress.u_skid.second_data[6]$_DFFE_PP_/D;
          565 of 27839 endpoints miss, by 6.269 ns in all
    FAIL  lvs          5 of 7 items passed, 773 s
          fail shorts: 302 shorts: VDD to VSS to _000001_ to _000002_, ...
    FAIL  ir           0 of 2 items passed, 941 s
          fail drop/VDD: 5.7429 % (at most 2), 40.2 mV at rebuffer18818 (338.499, 10.53)
          fail drop/VSS: 5.181 % (at most 2), 36.3 mV at rebuffer4260 (338.904, 10.26)
    FAIL  drc          3 of 15 items passed, 2869 s
          fail rule/V6.S.1-2-3: 40268 of 'Min. spacing between V6 : 45nm' at (205.17, 5.20) in kvf_top, ...
    FAIL  levels       0 of 1 items passed, 0 s
          fail kvf_bank: no run of its own has judged this GDS; see 'signoff help levels'

The equiv and rtl checks stopped at the configuration: ``[[inserted]]``
takes only the top's own ports, so the bank instances' scan inputs, which
the RTL ties to the top's scan ports and the chains rewire, cannot be listed
there. They are now held at 0 for the comparison instead (commit 3309054), and a
partial run of equiv and rtl on the same top then passes both (6 of 6 items
each). The IR drop is the top's own: its channels' cells reach the M7
straps only over M1 rails. The levels check needs the bank's own run on this
build's bank GDS, and that run is OPEN on its IR drop.

The same build's project checks (``make checks-bank checks-top``): scan
shift passes on every chain (bank 4 of 4, top 33 of 33, the fabric chain now
86 flops long), SLVT is 0.4% in the bank and 25.7% at the top, the bank's
partition utilization is 60.4%, and the top's clock reaches its registers at
491.7 to 520.5 ps and the banks' registers through their own trees at 467.3
to 541.3 ps (74.0 ps of skew over both levels). Flat timing with extracted
parasitics stops, since the extractor refuses the routed top's 30,150 shorts
and opens; with the top's parasitics estimated from its tree
database it gives +1.7 ps setup at SS and -3.9 ps hold at FF, the hold miss
on ``gth_req_va[61]`` into its ingress register.

The project's own equivalence proof of the top, which passed in 16 s on the
earlier RTL, ends undecided (exit 2 at 261 s) since the bridge's reset
changed; naming both resets for eight cycles left it undecided (291 s), and so did a 900 s budget (641 s).

===================  ==============  ==============
figure               top-struct-1    top-full-3
===================  ==============  ==============
commit               98d018a         18c9656
setup after tree     -7.0 ps         +0.6 ps
hold after tree      +5.1 ps         +5.4 ps
overflow             198,043         195,339
router violations                    471,141
sign-off checks                      19 pass, 10 fail
===================  ==============  ==============

The congestion map of this build's global route is
``runs/top-full-3-congestion.png`` (``make top-congestion``).

Not run: a detailed route that closes, and so any sign-off figure of the top
that counts. The next step is in the top's RTL (``top-struct-1``).
