tb-coverage-1: line and branch coverage of the bench at both levels
===================================================================

The sign-off's coverage check counts the lines and branches of the RTL that
the bench's twelve runs reach, over all of them together, and each module
once however many instances it has. The bar is 90% of lines and 90% of
branches. The bank has no bench of its own: its configuration runs the
top's bench and counts the bank through ``dut.u_bank0`` to ``dut.u_bank7``.
The project writes no coverage tool of its own. Each run was made from a
clean export of its commit::

    signoff run signoff/kvf_top.toml -D rev=base -j 3 --only design,bench,coverage --out build/signoff/tb-coverage
    signoff run signoff/kvf_bank.toml -D rev=base -j 3 --only design,bench,coverage --out build/signoff/tb-coverage-bank

The lock check, which needs the checkout's own surroundings, was run apart
in the checkout and passed.

Results
-------

=========  ========  ===================  ===================
level      commit    lines                branches
=========  ========  ===================  ===================
top        0eef1d9   99.56% (1128/1133)   99.33% (442/445)
top        3db24f2   99.82% (1131/1133)   99.55% (443/445)
bank       0eef1d9   100% (566/566)       100% (261/261)
bank       3db24f2   100% (566/566)       100% (261/261)
=========  ========  ===================  ===================

Before this work (commit d7908a8, run tb-coverage-base) the top had 99.56%
of lines and 99.10% of branches, and the bank 100% and 99.62%. That run was
made in the shared checkout, which may then have held other uncommitted
edits, so those figures are a guide only. Nine points at the top and two in
the bank sit in constant functions or in code that parameters switch off,
and are not counted.

What was missed, and the tests added
------------------------------------

=====================================  ====================================================  ==========
point                                  test                                                  commit
=====================================  ====================================================  ==========
``kvf_reset_sync`` test-mode arm       both resets with ``test_mode`` high, idle until test  88fe27b
                                       mode ends after the release (resets run)
AHB bridge, core reset while a read    a core reset at each of 32 half cycles around two     3db24f2
waits for the last acknowledge         back-to-back reads (reset_xfer run)
(DRAIN, ``!core_up``)
=====================================  ====================================================  ==========

Two branches of the AHB bridge stay unreached at 3db24f2:

* ``default`` of the bridge's state machine (``kvf_ahb_bridge.sv``, line
  139). The state register has seven named codes, every assignment names
  one, and the reset sets IDLE, so the eighth code is never reached. This
  is the one point that needs an exclusion, with that reason.
* DRAIN staying in DRAIN while the last access's acknowledge is still high
  (line 111, the implied ``else``). In every run the acknowledge had
  fallen by the cycle after a back-to-back access entered DRAIN, and after
  a fabric reset of minimum length it had fallen before the first access.
  We expect it to need a core clock slower than the specified one, which
  no run uses, but this was not tried. It is reachable in principle, so it
  gets no exclusion and stays as a listed miss.

No exclusion stands in the configuration yet. The branch figure passes
the bar without it.
