top-full-8: the row channel kept free of cells
===============================================

Every congestion map of the top since the south row was mirrored has the
same shape: the row channel from the second to the fourth bank column, the
junctions of the column channels with it, and the banks' edges next to it
(run top-full-7). Most router violations lay over the banks within 20 um of
the row channel, on M6, M7 and V6, where wires that found no room in the
row channel climbed over the banks. The row channel carries every
bank-facing bus, and the placer also filled it with the top's cells, which
took its lower layers for their own wiring and their pins.

Commit 3298f12 puts a placement blockage over the whole row channel while
the cells are placed and takes it off before the clock stage, so that the
tree's leaf, tap and delay buffers and the later repair buffers can still go
there. The cells move to the column channels and the south channel, which
are about 70% full afterwards. Slacks rest on typical-only SRAM views and
are estimates.

Trials
------

All from the netlist of commit 018591b with the clock stage of commit
a102458, through the first global route at three threads:

=====================  ==================================  ==================================
draw of the placer     overflow, cells in the row channel  overflow, row channel kept free
=====================  ==================================  ==================================
2                      51,136                              33,600
3                      57,080                              9,618
4                      112,223                             14,011
5                      70,848                              5,676
=====================  ==================================  ==================================

The overflow fell on every draw, to about a quarter on average, and the
total wire length fell with it (global-route demand 2.94 to 3.38 million
track lengths against 3.74 to 4.05). Earlier trials that only lowered the
cells' share of the row channel (a partial blockage of 40%, run top-full-6)
or spread them at a lower density (run top-mirror-1) had not helped. The
main build takes draw 5. The detailed route of draw 3, run to its sixth
pass for comparison, stood at about 1,300 violations.

The run
-------

``make top-gds`` at commit 3298f12, eight threads:

==============================  ==============  ==============
figure                          top-full-7      top-full-8
==============================  ==============  ==============
placed setup slack              -75.9 ps        -206.5 ps
setup and hold after the tree   -117.8 / +2.1   -139.4 / +1.3 ps
global-route overflow           57,080          5,676
router violations left          22,306          676
setup and hold after the route  -410.1 / -14.6  -477.4 / -18.9 ps
==============================  ==============  ==============

The detailed router ended after 16 rounds with 676 violations, falling too
slowly to reach none. 662 of the 676 listed lie in the south channel
between 250 and 400 um from the west edge, most of them end-of-line
spacing and shorts on M2 and M4. That stretch holds the release scheduler,
the completion unit and part of the sequencer at 70 to 77% of its rows,
beside the atomic client's pins.

The ECO stage was tried on this route in a copy of the build and stopped.
On the extracted wires its electrical repair found 810 slew violations and
1,954 long wires and inserted 5,177 buffers, and its setup repair took on
5,947 failing endpoints. With 9,115 nets to route again, the router stood at
about 100,000 violations after five passes, so the final stage keeps taking
the detailed route. The top's timing repair runs at placement and after the
tree, on wires estimated from placement, and nothing repairs on the global
route's wires, which already show the detours (setup -553.5 ps there). The
next step is a repair on the global route's wires, ahead of the detailed
route.

Project checks on this build: scan shift through all 33 chains, SLVT 16.3%,
channels 11.904 um, and 464 to 533 ps of clock insertion with 68.3 ps of
skew over both levels (``make checks-top``). Flat timing with the top's
parasitics estimated from its tree database misses setup by 140.8 ps (89.2
ps across a bank boundary) and hold by 24.0 ps at the client ports' skid
registers. The routed top's parasitics still do not extract: the extractor
refuses its 338 faults.

The sign-off run
----------------

The whole run took about an hour at eight jobs, and the routed wire length
fell from 2.10 to 1.65 million um against top-full-6::

    signoff run signoff/kvf_top.toml -D rev=base -j 8 --record
    SIGNOFF FAIL kvf_top-base (not signed off): 21 passed; failed: clocks; open: routing, ir, drc,
    lvs, slack, electrical, levels

    pass port_skew/func/SS/core_clk: 0.021571 ns (at most 0.04165),
         u_atm_ingress.u_skid.head_data[4]$_DFFE_PP_/CLK at 0.564, mean 0.5424;
         0 of 1852 port registers over
    fail pending/*: nothing fails under the pending row kvf_top:clocks: remove the row
    fail setup/func/SS: -0.48713 ns (at least 0), u_release.head[48]$_SDFFE_PP1P_/QN to
         u_release.rel_tag[11]$_DFF_P_/D; 3629 of 29106 endpoints miss
    fail hold/func/FF: -0.01111 ns (at least 0), scan_in[4] to u_port4.fill_taken$_SDFF_PP0_/SI
    fail shorts: 137 shorts
    fail drop/VDD: 4.0606 % (at most 2), 28.4 mV at rebuffer561 (144.234, 108.81)

With the port registers' leaf nets no longer detoured, the port skew is
21.6 ps at SS, and the clocks check passes but for its stale open item,
which is taken out of signoff/pending. The routing check lists 794
violations, the deck finds 6 of its 9 sampled rules broken, LVS 137 shorts,
all in the middle of the south channel, and the static IR drop is 4.06% VDD
and 3.80% VSS. Each stays open in signoff/pending with these figures.
