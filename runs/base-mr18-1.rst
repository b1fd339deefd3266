base-mr18-1: both levels with the drop-off FIFO in the bank
=========================================================

Both levels were built from commit ec645aa (``MERGE_REGS`` = 18, the drop-off
FIFOs inside the bank, the bank's pins on every second M5 track) with
``make synth bank-route bank-abstract top-grt THREADS=8``. The macros have
typical-only views, so every slack here is an estimate.

=========  ========  ======  ========  ========  =======  ========  ========  ===
level      stage     cells   area um2  WNS ps    TNS ps   hold ps   overflow  DRC
=========  ========  ======  ========  ========  =======  ========  ========  ===
kvf_bank   place     40,285  6,839.6   +81.4     0        -10.6
kvf_bank   grt       44,998  7,354.0   +11.6     0        +7.1      1
kvf_bank   route     44,998  7,354.0   +22.1     0        +5.0                161
kvf_top    place     69,415  9,615.4   -114.2    -3,903   -6.0
kvf_top    grt       69,415  9,615.4   -546.8    -739,600 -5.4      515,262
=========  ========  ======  ========  ========  =======  ========  ========  ===

Moving the eight drop-off FIFOs into the banks took the top from 106,749 placed
cells and 14,673 um2 (``top-trial-1``) to 69,415 cells and 9,615 um2, but the
first global route still overflows by about the same amount (515,262 against
545,569 with the M6 bands in ``top-m6-1``). The router's table::

    M2   74.0%   M4   78.5%   M6   57.3%   M7   40.0%
    30% of the die asks for more than detailed routing can fill, up to 931%
    near (290.7, 137.9) um

So the cells in the channels are not the main cause. The crowding sits where
the buses turn from the south channel into the column channels and at the
middle of the row channel, which points at the horizontal capacity of the
12 um channels and the band of M6 that each bank leaves to the top (2.4 um in
each 5.4 um strap pitch). The plan's feedthrough fallback (bank ports on M6)
has not been tried, and the 12 um channel plan is not yet shown to route.
The top's worst placed path is in the release scheduler (credit and pick
logic) and on the ``miss_ready`` input into the miss FIFO.

The bank routes with +22 ps of setup slack and +5 ps of hold, but with 161
router violations at the pin stubs of the slot macros along the north edge.
Sign-off excerpts (partial runs only; no whole sign-off has been run)::

    kvf_bank --early 3_3_place.def (commit ec645aa):
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    figures: timed_endpoints=46848 exceptions=2 excepted_endpoints=0
    kvf_top --early 3_3_place.def (commit ec645aa):
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=56430 exceptions=10 excepted_endpoints=424
    kvf_top --only mutants (commit 65a6405):
    PASS  mutants      2 of 2 items passed, 1193 s
          8 survivors noted, in kvf_bank, kvf_bank_dropoff, kvf_clock_gate,
          kvf_sram_256x64, kvf_out_fifo, kvf_bank_clear and kvf_bank_retry

Equivalence: the top's netlist after global route was proved equal to the RTL
in 10 s; the routed bank's proof ended undecided (exit 2) at its 292 s budget,
listed in signoff/pending.

Not run: clock tree and detailed routing at the top, sign-off of either level.
