checks-first: the project's own checks on a clean build of commit 6735583
=========================================================================

The checks in ``scripts/checks.mk`` cover the targets that the sign-off command does not
measure. We ran them on a build made for them from an export of commit 6735583
(``git archive``), so that no uncommitted change reached the inputs::

    make synth bank-route bank-abstract top-place REV=base THREADS=2 SYNTH_THREADS=2 BUILD=<build>
    make -f Makefile -f scripts/checks.mk -k checks BUILD=<build>

The bank was read at ``5_2_route`` (scan, SLVT, utilization) and ``4_cts`` (clock), the top at
``3_3_place``, the stage that the flow gives it now. Both levels' chains are stitched as commit
0c229a2 orders them: each top chain starts with its bank chain and ends with top flops. The SRAM
macros have typical-only views, so the clock figures are estimates.

==================  ========  ==============================================  ======  =======
Check               Level     Figure                                          Limit   Result
==================  ========  ==============================================  ======  =======
scan shift          kvf_bank  4 of 4 chains, lengths 2,827 to 2,828           none    PASS
scan shift          kvf_top   33 of 33 chains, lengths 91 to 3,182            none    PASS
SLVT share          kvf_bank  0.7% (288 of 42,305 cells), 4.1% at placement   32%     PASS
SLVT share          kvf_top   26.3% (17,138 of 65,244 cells)                  32%     PASS
utilization         kvf_bank  61.8% routed, 57.5% placed                      64%     PASS
channel width       kvf_top   widest 11.904 um of 22 gaps                     12 um   PASS
clock insertion     kvf_bank  226.2 to 260.8 ps, skew 34.6 ps                 none    report
clock insertion     kvf_top   not run: no database after a top clock tree     none    FAIL
==================  ========  ==============================================  ======  =======

Scan shift
----------

``scripts/scan_shift.py`` traces each chain back from its ``scan_out`` through buffers,
inverters, scan flops and, at the top, into the bank netlist from the bank's ``scan_out`` pin to
its ``scan_in``. That gives each chain's length and its parity (every SDFH has only QN, so each
flop inverts, and so does each inverter on the links). It also requires every scan flop to be on
exactly one chain. The simulator then runs the bank netlist, or the top netlist with the bank
netlist under all eight bank instances, gate level from X with the kit's cell models (the RVT
models renamed at run time for LVT and SLVT) and the macro models of ``models/``. The kit's own
ICG model served: ``test_mode`` holds every gate open. With ``scan_en`` and ``test_mode`` high,
resets released and both clocks pulsed together at 100 MHz, one random bit a chain is loaded each
clock for the longest chain's length plus 64. Every bit must come out of its ``scan_out`` after
exactly the chain's length of clocks, with the chain's parity::

    scan: 101867 scan flops, 101867 on the 33 chains as traced
    pass scan: chain 3: length 3182, not inverting, 65 bits out as sent
    pass scan: chain 32: length 91, inverting, 3156 bits out as sent
    PASS scan kvf_top: 33 of 33 chains shift, 3246 shift clocks, lengths 91 to 3182

The bank's chains hold 11,309 flops. Each top chain 0 to 31 holds a bank chain of 2,827 or 2,828
flops and 353 or 354 top flops, and chain 32 holds the 91 flops of the fabric clock. The whole
top check took 8 s and the bank's 3 s. Before the chain reorder of 0c229a2, the placed top
(69,415 cells) and routed bank of run ``base-mr18-1`` passed the same way, with the same lengths.

SLVT share, utilization and channels
------------------------------------

The SLVT share counts logic cells and leaves fill, decap and tap cells out. The top's 26.3% came
after the chain reorder, against 13.4% in the placed top of run ``base-mr18-1`` (8,344 of 62,500),
so the top is closer to its limit than the bank.

Utilization is the area of standard cells and taps, without fill and decaps, over the core less
the macros and their 2 um halos inside the core (4,987.4 of 16,879.0 um2). The placed figure,
57.5%, is the one that the floorplan check printed for run ``base-mr18-1``. The 4,713 cells that
the tree and the repairs add after placement take 4.3 points. This is the base RTL, so the figure with the final RTL is still
open.

The channel check finds, for each bank and side, the nearest bank that faces it or else the die
edge. Column channels are 11.904 um, the row and south channels 11.226 um, and the banks stand
flush with the west, east and north edges.

Clock insertion
---------------

``scripts/clock_latency.tcl`` runs in the router on the database after the tree, at the slow
corner with wires estimated from placement and the constraints' derates taken off::

    clock kvf_bank core_clk: 11309 register clock pins, latency 226.2 to 260.8 ps
    clock kvf_bank core_clk: 11 macro clock pins, latency 237.4 to 254.4 ps
    clock kvf_bank core_clk: insertion 226.2 to 260.8 ps, skew 34.6 ps over registers and macros
    PASS clock kvf_bank: 11320 registers and macros clocked, report only (no skew limit)

The routed database gives the same figures, since the tree and placement do not change. At the
top the script adds each bank's own insertion, read from the bank's slow timing view at the slew
of its clock pin. The top flow stops at global routing with no tree, so ``check-clock-top`` fails
for want of a database. The bank views of the flow are written from ``3_3_place`` and give no tree
inside the bank, which the top check refuses. A slow view written from the bank's ``4_cts``
(``ABSTRACT_STAGE=4_cts``) gives 245.9 to 277.7 ps at the largest slew of its table, and the top
check read it correctly on the placed top, whose own figures mean nothing before a tree.

What was not checked
--------------------

The scan simulation has no timing: it shows the chains' connection, order and parity, not their
hold margin. The top's clock check, the top's routed figures and the final RTL's utilization are
open.
