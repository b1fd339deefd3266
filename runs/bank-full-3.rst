bank-full-3: the bank's third whole sign-off, with the record
============================================================

The bank rebuilt at commit cf6bac4 (run bank-full-2) was given a fresh GDS
(``make bank-gds``) and a whole sign-off run, which also wrote the sign-off
record ``runs/signoff.csv``::

    signoff run signoff/kvf_bank.toml -D rev=base -j 8 --record --out build/signoff/kvf_bank-full3
    SIGNOFF FAIL kvf_bank-base (not signed off): 25 passed; failed: electrical, record; open: ir;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

It took 21 minutes. Against ``bank-full-1`` drc, structure and the
equivalence and RTL checks now pass, with lvs, gatesim, mutants, coverage,
routing, slack and power, so the fixes of both earlier runs hold. Lines from
the report::

    FAIL  electrical   12 of 13 items passed, 160 s
          fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
    OPEN  ir           0 of 2 items passed, 1000 s
          fail drop/VDD: 2.7183 % (at most 1), 19 mV at u_slot_rf2.u_rf (76.54, 113.184)
          fail drop/VSS: 2.7287 % (at most 1), 19.1 mV at u_slot_rf2.u_rf (76.54, 112.8)
    FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row kvf_bank:record: remove the row

The record failed only because its open item was still listed; the row is
gone. The unbuffered scan outputs come from the fix of cf6bac4: the
re-stitch now moves the port itself onto the new last flop's output net,
where the flop's functional loads also sit, instead of the buffer that
placement had given the port. The re-stitch must give the port a buffer of
its own; that is open, with the IR drop, which the M2 rails took only from
2.80% to 2.72%.

==================  ============  ============
figure              bank-full-1   bank-full-3
==================  ============  ============
commit              a7324e3       cf6bac4
setup, SS           +33.3 ps      +43.3 ps
hold, FF            +3.7 ps       +13.0 ps
power               63.5 mW       63.4 mW
IR drop, VDD        2.80%         2.72%
drc                 36 markers    pass
failed checks       5             2 (and ir open)
==================  ============  ============
