handoff-1: the first hand-off views of both levels
==================================================

``make handoff REV=base`` at two threads, on the bank of run bank-full-6 and
the top of run top-full-9, with the sign-off output of each. The run used the
working tree before its commit, on top of commit e56d9d6. The bank's views
are the ones that ``make bank-abstract`` wrote at commit edf8c2b and that the
top's sign-off read. The top's LEF and Liberty are new here.

The target laid nothing out again. It first checked that every file that
each sign-off run had read is unchanged in the build, then wrote the top's
three views and copied the rest::

    PASS inputs kvf_bank-base: 45 files as the sign-off run read them
    kvf_bank-base: SIGNOFF PASS, signed off (sign-off version 1.6d)
    handoff kvf_bank-base: 17 files in build/handoff/kvf_bank-base
    PASS inputs kvf_top-base: 11 files as the sign-off run read them
    kvf_top-base: SIGNOFF FAIL, not signed off (sign-off version 1.6d)
    handoff kvf_top-base: 17 files in build/handoff/kvf_top-base

The top's three view sessions took 25 s in all, and the copies 5 s (443 MB
for the bank, 1.3 GB for the top, most of it parasitics).

The top's views
---------------

The router's extractor refuses the routed top (record top-full-9), so each
session reads the parasitics of the top's own sign-off run instead, which
extracted the same layout. The three SPEF files of that run are identical:
one set of RC rules serves every corner. One net (``net20420``, open in the
routed top) has no parasitics, and is timed as an ideal wire.

Each view's minimum ``core_clk`` period matches the sign-off's setup slack
at its corner, so the views carry the unclosed route's misses:

=========  ==================  ==================  =========================
corner     core_clk period     fabric_clk period   sign-off setup, core_clk
=========  ==================  ==================  =========================
SS         1,092.0 ps          720.9 ps            -258.6 ps (833 + 258.6)
TT         866.4 ps            460.7 ps            -33.2 ps (833 + 33.2)
FF         743.5 ps            323.8 ps            +74.4 ps
=========  ==================  ==================  =========================

At FF the view's period is 15 ps shorter than the sign-off's slack would
give, which was not looked into.

The clock tree paths of the views, at an input transition of 20 ps, from
the earliest to the latest register (the bank's views for comparison):

==================  ==================  ==================
pin                 SS                  FF
==================  ==================  ==================
top, core_clk       405.7 to 570.9 ps   258.2 to 369.7 ps
top, fabric_clk     46.4 to 51.3 ps     28.9 to 32.3 ps
bank, core_clk      155.5 to 278.0 ps   96.6 to 162.1 ps
==================  ==================  ==================

The view writer leaves out path exceptions with ``-through`` or ``-to``,
which in the top are the bounds of the clock crossings, so a crossing path
in the views can be tighter than the constraints make it. It also noted ten
bank input pins that share a net with another bank pin (for example
``u_bank1`` ``miss_ready`` and ``scan_in[1]``, where a chain is stitched
through the miss arbiter's flop), which a model cannot treat as switching
together.

The views were read back in OpenSTA (each Liberty file, 1,121 pins and bus
members of ``kvf_top``) and the LEF in OpenROAD (568.704 x 284.352 um, 1,077
pins). The LEF's obstructions on M1 to M7 reach 27 nm below the south edge,
around the first row's VSS rail, which is centred on that edge (its M1
reaches 9 nm below the die). No timing run
at a level above the top has used these views.

p2m
---

Neither p2m level has a layout or a sign-off run yet, and both targets stop
before doing anything::

    handoff kvf_bank-p2m: no build/kvf_bank-p2m/6_final.gds
    ...
    handoff kvf_bank-p2m: stopped, 12 inputs missing. The views are taken from a laid-out level
      and its own sign-off run, and neither is built here

``make handoff-kvf_top REV=p2m`` stops the same way on its 12 inputs.

The hand-off's own checks were seen to fail on bad input (``make
check-cases``, cases ``inputs-bank-moved`` and ``excerpt-unknown-status``):
one hold buffer moved a site in the bank's DEF, and a report check with a
status that the sign-off never writes.

Not done: the SDC files that the hand-off copies source the sign-off's
helper for the port registers' mean clock arrival, and no self-contained
copy is written. The scan chains' lengths are not in the hand-off.
