p2m-route-1: the p2m bank routed in the base outline
====================================================

``p2m-sizing-1`` placed the p2m bank at 59.9% partition utilization and
estimated about 64.4% after routing. Both revisions were then routed from a
clean export of commit cb7490d, one after the other at 4 threads::

    make p2m-synth
    make bank-route REV=p2m BANK_NETLIST=build/synth/kvf_bank-p2m/synth.v BANK_DIR=build/kvf_bank-p2m
    make bank-route REV=base
    make check-utilization-bank BANK_DIR=...

========================  =========  =========
figure                    base       p2m
========================  =========  =========
cells placed              40,144     41,859
cells routed              45,775     48,211
cell area routed, um2     7,413.4    7,762.3
hold buffers (tree, grt)  3,978/768  4,965/667
setup, routed             +30.4 ps   +27.1 ps
hold, routed              +7.1 ps    +6.4 ps
router violations         0          0
partition utilization     62.3%      65.3%
========================  =========  =========

The project's check reads, for p2m::

    FAIL utilization kvf_bank: 65.3% (45518 cells 7683.7 um2 and 2693 taps 78.5 um2 over
    11891.6 um2: core 16879.0 less 7 macros with 2.0 um halos 4987.4), limit 64%

Both revisions route clean and meet timing, but the p2m bank is 1.3 points
over the specification's 64% in the base outline. Most of the growth from
placement to routing is hold repair after the tree: about 5,600 hold
buffers (about 560 um2, 4.7 points) in p2m and 4,750 in base. The outline
is not frozen on this figure: the next run must cut the hold repair (the
scan links between flops on different clock leaves take most of it) before
the outline is decided, or else the bank must grow by about 240 um2 of free
area. Not run: the p2m bench, sign-off of either revision on these
databases.

Second run, after the hold-repair changes
-----------------------------------------

The bank flow then took up the re-stitch by clock leaf and the delay cells
for hold repair (run bank-hold-1), an ECO stage and a final database. The
p2m bank was taken again from a clean export of commit d252e8b through
``make bank-final REV=p2m`` at 4 threads::

    PASS utilization kvf_bank: 63.0% (42704 cells 7409.1 um2 and 2693 taps 78.5 um2 over
    11891.6 um2: core 16879.0 less 7 macros with 2.0 um halos 4987.4), limit 64%

==========================  ===========  ===========
figure                      p2m, cb7490d p2m, d252e8b
==========================  ===========  ===========
hold buffers (all stages)   5,632        2,216
cells, final                48,211       45,397
cell area, final, um2       7,762.3      7,487.7
setup, final                +27.1 ps     +33.6 ps
hold, final                 +6.4 ps      +11.8 ps
router violations           0            0
partition utilization       65.3%        63.0%
==========================  ===========  ===========

The base bank of the same flow reads 60.3% (``make checks-bank``), so the
p2m revision adds 2.7 points and fits the base outline with 1.0 point to
spare. The margin is small: the p2m bank has not been through a whole
sign-off, and its clock insertion against the base's (review finding 10)
is not compared yet.
