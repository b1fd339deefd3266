bank-full-2: the bank's second whole sign-off, stopped on a layout fault
========================================================================

After the fixes of ``bank-full-1`` the whole sign-off was started again on
the bank built from commit b71f330 (with the later commits, which change no
bank input), with ``--record`` so that it would write the sign-off record::

    signoff run signoff/kvf_bank.toml -D rev=base -j 6 --record --out build/signoff/kvf_bank-full2

Before it was stopped, 20 checks had passed, structure, electrical, lvs,
routing, slack, power and coverage among them, and two had failed::

    FAIL  equiv        5 of 6 items passed, 609 s
          fail registers: 6 of 11309 registers' next states differ from the synthesised netlist:
          u_dropoff.entry[139], u_dropoff.entry[275], u_dropoff.entry[3], u_dropoff.entry[411],
          u_pipe.b0_len[0] and 1 more
    FAIL  rtl          5 of 6 items passed, 1118 s
          fail registers: 6 of 11309 registers' next states differ from the RTL: (the same six)

Cause
-----

The re-stitch by clock leaf (run ``bank-hold-1``) moved each chain's way out
to its new last flop. Where the old last flop drove the scan output through
a buffer that repair had put on its output, the whole buffer moved, and that
buffer also fed the functional inputs of six flops.
The bench runs on the RTL and the project's equivalence proof of the bank
ends undecided (listed open), so neither saw it; the scan shift check passed,
because the chains themselves were whole. Commit cf6bac4 moves only the scan
output port and leaves such a buffer where it was.

After the fix
-------------

The bank was rebuilt from its netlist at commit cf6bac4 (``make bank-final
bank-abstract THREADS=8``) and the two checks run again::

    PASS  equiv        6 of 6 items passed, 39 s
    PASS  rtl          6 of 6 items passed, 54 s

==========================  ===========  ===========
figure                      b71f330      cf6bac4
==========================  ===========  ===========
cells, final                43,065       43,238
setup, final (router)       +30.8 ps     +40.2 ps
hold, final (router)        +13.3 ps     +13.1 ps
partition utilization       60.3%        60.4%
equiv, rtl                  fail (6)     pass
==========================  ===========  ===========

``make checks-bank`` passes on the rebuilt bank (4 of 4 chains shift, SLVT
0.5%, utilization 60.4%). The whole run was stopped before ir, drc, gatesim
and mutants, and no whole run has been made at cf6bac4, so the IR drop and
the record stay open as in ``bank-full-1``.
