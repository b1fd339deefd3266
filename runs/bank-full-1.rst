bank-full-1: the base bank to GDS and its first whole sign-off
=============================================================

The base bank (34,840 cells at synthesis, ``MERGE_REGS`` = 18) was taken from
its netlist through floorplan, grid, placement, clock tree, routing, an ECO
stage and the final database to a GDS merged by KLayout, with
``make bank-gds bank-abstract THREADS=6``. At commit ``a7324e3`` the whole
sign-off was run once, ``signoff run signoff/kvf_bank.toml -D rev=base -j 6
--out build/signoff/kvf_bank-full``. It took 22 minutes and ended::

    SIGNOFF FAIL kvf_bank-base (not signed off): 23 passed; failed: structure, ir, drc, electrical, record

Layout
------

Before this run every router violation of the bank (161 in run base-mr18-1)
sat at the pin stubs of ``u_slot_rf2``. The slot macro's M4 obstruction
starts 0.1 um inside its west edge, and its M4 supply bars start 0.048 um
inside, in line with the 0.024 um stubs. Where an M5 track lay over a stub,
the router reached the pin by a via from M5 and left a landing pad or patch
that broke spacing to the bar ends. Each slot macro now moves by up to four
sites so that its stubs lie midway between two M5 tracks, and M5 is blocked
over the strip behind the stubs. The routed bank has no router violations.

The macros' clock pins are left off the tree and each macro gets a leaf
buffer of its own beside its pins, fed like the nearest ungated register
leaf. Hanging the macros on an existing leaf instead delayed that leaf's
registers and cost hold on the scan paths. After the tree the chains are
re-stitched by clock leaf, and hold repair may take the kit's delay cells.
Together these took the hold buffers from 4,818 to 1,310 (1,457 after the
ECO stage).

The first global route now serves the repairs only. A second one on the
repaired netlist gives the overflow that detailed routing meets. The kit has
no antenna rules and no diode cell, so ``check_antennas`` runs (0 violations)
and nothing is repaired. The final stage fails unless every row is filled
and tapped (1,005 rows, none with a free site).

Failures and causes
-------------------

``structure`` failed on the input ``fill_page_2m``, which the base revision
reserves and ignores. It is now listed under ``[[allow]]`` with that reason.

``electrical`` failed on 23 ports that met logic with no buffer
(``cfg_valid``, ``fill_valid``, ``inv_key[0]`` and 20 more). Placement now
buffers every port. The next partial run then found one pin over its slew
limit::

    fail slew/func/SS: 1 pins over; worst hold5993/Y 0.4166 ns (at most 0.32)

That was a hold delay cell driving the write data of two slot macros. The
ECO stage now repairs slew and capacitance with a 20% margin before timing,
and repairs hold up to 5 ps, since sign-off read +2.4 ps where the flow read
+4.5 ps.

``drc`` failed on 36 markers of V1.S.3 (V1 corner spacing without an M2 end
cap) beside the via stacks from the M1 rails to the M5 straps. The bank now
has M2 rails beside the M1 rails, as the platform's own grid does, and the
straps are reached from M2. The partial run at ``2d36321`` passed drc on the
40 windows that it draws.

``ir`` failed on both nets::

    fail drop/VDD: 2.804 % (at most 1), 19.6 mV at _39030_ (69.417, 127.71)
    fail drop/VSS: 2.7317 % (at most 1), 19.1 mV at u_slot_rf2.u_rf (76.54, 112.8)

Most of the core drops 3 to 6 mV. The hot spots of 10 to 20 mV lie between
the slot macros at the north edge. The macros take 48.8 mW of the 63.5 mW,
which is their Liberty power together with ``power.macro_mw``, and the
bank is fed only where the top's M7 straps cross its M6 straps (every
16.128 um). The M2 rails halve the rails' resistance, but the drop has not
been measured again, since power and ir need the whole run. It stays open.

``record`` failed because ``runs/signoff.csv`` has no row for kvf_bank-base.

Figures
-------

Partial runs (``--only``) after the fixes: ``2d36321`` with slack,
electrical, structure and drc, and ``b71f330`` with slack, electrical and
routing.

=====================  ============  ============  ============
figure                 a7324e3       2d36321       b71f330
=====================  ============  ============  ============
cells, routed          45,794        42,918        43,065
cell area, um2         7,419.4       7,156.5       7,165.1
hold buffers           4,818         1,310         1,457
overflow, global       0             2             2
router violations      0             0             0
setup, SS, ps          +33.3         +30.0         +30.0
hold, FF, ps           +3.7          +2.4          +11.0
unbuffered ports       23            0             0
slew pins over         0             1             0
drc markers (judged)   36            0             not run
IR drop, VDD           2.80%         not run       not run
=====================  ============  ============  ============

At ``b71f330`` slack (36 items), electrical (13) and routing (6) passed.
Not run after the fixes: the whole sign-off, so power, ir, lvs and the
function checks stand on ``a7324e3``, and drc on ``2d36321``. The global route of the last two layouts
overflows by one track at two gcells, on M4 at (63.3, 53.6) um and
vertically at (51.9, 95.8) um below ``u_slot_rf1``, which detailed routing
then completed with no violation.

The final bank of commit b71f330 is drawn in ``bank-full-1-final.png``
(``make bank-picture PICTURE_STAGE=6_final``, at a coarser resolution):
the translation ways against the west edge, the context macro against the
east edge, the slot macros along the north edge and the pins on the south
edge.
