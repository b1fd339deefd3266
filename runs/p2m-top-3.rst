p2m-top-3: the p2m ECO on the top of run top-full-11
====================================================

``make top-gds REV=p2m`` at eight threads took the routed base top of run
top-full-11 and the p2m bank of run p2m-full-2, and the whole sign-off of
the p2m configuration then ran with eight jobs and ``--record`` at commit
be22355, whose bench has the late synchroniser case and the p2m run's
rewrite in every bank. Slacks rest on typical-only SRAM views and are
estimates.

The ECO did what it did on top-full-10: the p2m bank's insertion is 28.4 ps
shorter at SS by the views, so each bank's clock chain gets one delay
buffer (within 1.2 ps of its target), and 12 cells were added and 4 resized
in all. Its detailed route of the 32 changed nets ended at 328 violations
after eight rounds, where the base's stopped at 417.

::

    SIGNOFF FAIL kvf_top-p2m (not signed off): 23 passed; failed: frozen; open: routing, ir,
    drc, lvs, slack, electrical; not applicable: antenna, rebuilt, faults, record
    fail listed: 1 frozen.except names that match no change: hold80658

The one failure is the [frozen] table's exception for a cell that the
legaliser shifted in p2m-top-2. On this layout no start cell moved, so the
exception names nothing, and it was taken out after the run (commit of this
record). The rest of the frozen check passed.

====================  ==========================  ==========================
check                 p2m-top-2                   p2m-top-3
====================  ==========================  ==========================
routing check         3,104 violations, 696       375 violations, 116
                      shorts                      shorts
LVS                   424 shorts                  83 shorts
DRC (sampled          455 markers, 9 rules        96 markers, 7 rules
windows)
setup at SS           -216.1 ps (u_release.head)  -325.6 ps (bus_page_2m
                                                  into u_bank0's
                                                  fill_page_2m)
output setup at SS    -130.4 ps                   -233.9 ps
hold                  -16.0 ps at FF              -6.5 ps at SS, -2.8 ps
                                                  at FF
slew, pins at SS      60                          96
drop, VDD / VSS       5.46% / 5.12%               6.36% / 5.67%
mutants, all /        29 of 30 / 17 of 20         29 of 30 / 18 of 20
control
====================  ==========================  ==========================

The new worst setup path is the fill dispatch's page-size register, which
drives ``fill_page_2m`` of all eight banks. The base bank does not read that
pin, so nothing in the base flow timed the register's wire, and on this
layout it runs from the register to u_bank0 in 325 ps too many. The ECO's
repair may only size cells in place, and sizing does not reach a wire of
that length. A buffer near each bank or a register beside the banks would,
and is not done. Every other item is the base top's, with figures within a
few percent of top-full-11's. The mutants check, run whole here with the new
bench, catches survivor 96 of p2m-top-2 and leaves 3, 94 and 109 (record
tb-mutants-3).
