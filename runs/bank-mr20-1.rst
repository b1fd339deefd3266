bank-mr20-1: a larger bank outline for MERGE_REGS = 20
======================================================

With ``MERGE_REGS`` set to 20 the bank synthesizes to 33,706 cells and
9,360 um2 with macros (trial synthesis of the committed RTL at ``fdbe2cf``),
and the routed bank would reach about 67% in the old 128.064 x 125.010 um
outline, over the 59.3% that base may take. The outline was grown to
133.248 x 130.950 um (694 tracks of 0.192 um wide, 477 rows), which keeps the
die at twice its height (568.704 x 284.352 um, channels 11.904 and 11.226 um)
and the top's M7 straps at a ninth of the column pitch (16.128 um).

Measured, routed: 43,248 cells, 7,045.8 um2, WNS 24.6 ps, hold 3.1 ps,
global-route overflow 1, and 137 router violations (M4 spacing and shorts at
the pin stubs of ``u_slot_rf2``). After placement the partition utilization
is 55.3%. Slot macros now all stand in R0: two mirrored ones broke M4
spacing between their pin stubs and their own supply bars (749 violations).
Open: the violations at ``u_slot_rf2``, the top on this outline, and the
utilization after routing (7,045.8 um2 over 11,888 um2 is 59.3%, at the
limit). The run used the working tree before its commit.
