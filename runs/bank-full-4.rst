bank-full-4: the bank's fourth whole sign-off
=============================================

The bank was rebuilt from a clean build folder at commit 8816a89, which gives
each scan output that the re-stitch moves a buffer of its own, and signed off
in one whole run with the record (``runs/signoff.csv``, written by the
sign-off command)::

    signoff run signoff/kvf_bank.toml -D rev=base -j 5 --record
    SIGNOFF OPEN kvf_bank-base (not signed off): 26 passed; open: ir;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It took 26 minutes. Every check that ran passes apart from the static IR drop,
which stays open::

    PASS  electrical   13 of 13 items passed, 330 s
    PASS  slack        36 of 36 items passed, 330 s
    PASS  drc          3 of 3 items passed, 1230 s
    OPEN  ir           0 of 2 items passed, 1244 s
          fail drop/VDD: 2.7183 % (at most 1), 19 mV at u_slot_rf2.u_rf (76.54, 113.184)
          fail drop/VSS: 2.7286 % (at most 1), 19.1 mV at u_slot_rf2.u_rf (76.54, 112.8)

The drop was read in an earlier partial run of the same bank
(``--only electrical,equiv,rtl,ir``, run bank-ir-1), whose solver log gives
an average drop of 0.76 mV against a worst of 19.0 mV. The worst nodes are the
four slot macros (0.681 to 0.689 V), and the largest currents are the vias
from the one VDD strap of M5 over each slot macro up to the M6 straps (1.6 to
1.9 mA each, six of them in a macro's column). The sign-off takes each slot
macro at 7.78 mW: its Liberty power on the workload (6.58 mW) plus the 1.2 mW
that the limits add to each instance. The specification takes a 128x64 macro
at 1.2 mW in all, so the limit as written adds the specification's figure to
the Liberty power instead of using it. That stays open in
``signoff/pending``. No grid change was made in this run. A grid of its own
over each slot macro (straps of M5 at a quarter of the pitch) was tried in a
scratch session and cut the core's M6 straps at the macro's halo, which
would break the bank's supply pins, so it was not taken further.

==================  ============  ============
figure              bank-full-3   bank-full-4
==================  ============  ============
commit              cf6bac4       8816a89
setup, SS           +43.3 ps      +32.7 ps
hold, FF            +13.0 ps      +10.8 ps
power               63.4 mW       63.4 mW
IR drop, VDD        2.72%         2.72%
failed checks       2 (ir open)   0 (ir open)
==================  ============  ============

The setup slack differs from ``bank-full-3`` because the two new buffers
change the netlist that the later repairs and the router start from; the
flow is otherwise the same.
