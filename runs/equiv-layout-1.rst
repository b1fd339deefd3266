equiv-layout-1: the layout netlists of both levels against the RTL
===================================================================

We wanted RTL, synthesis and layout from one commit, so we took the sources of commit
``28e3fa2`` into the build folder and ran synthesis and the flow there at three threads: the
bank to ``5_2_route`` in 56 s and the top to ``5_1_grt`` in 3 min 57 s. The equivalence rules of
commit ``fdbe2cf`` were then run on that build, also at three threads::

    make BUILD=<that build> EQUIV_DIR=build/equiv equiv

Both levels pass, and the whole target took 28 s. Writing a netlist takes about a second and a
reference less than one, so nearly all the time goes to the proofs.

=========  =========  ============================================  ====  ======  ======
Level      Database   Compared                                      Exit  Time    Memory
=========  =========  ============================================  ====  ======  ======
kvf_bank   5_2_route  35,704 cells, 148 outputs, 873 macro pins     0     8 s     0.9 GB
kvf_top    5_1_grt    86,871 cells, 329 outputs, 2,896 bank pins    0     16 s    1.9 GB
=========  =========  ============================================  ====  ======  ======

The cell counts leave out taps, fill and decaps (the bank's full netlist has 74,946 cells). The
bank's seven macros and the top's eight banks are compared at their pins.

Damaged netlists
----------------

A script in the build folder changed one gate of the compared netlist (``in/net.v``), and the
copy was proved with ``EQUIV_CANDIDATE``. The script is not part of the project. The last row
swaps two connections by hand instead.

==========  ==================================================================  ====  ======
Level       Change                                                              Exit  Time
==========  ==================================================================  ====  ======
kvf_bank    ``_30383_`` INVx4 made a BUFx4, before the slot memory's read       1     50 s
            address (reported at ``u_slot_rf0.u_rf.raddr_in[0]``)
kvf_top     ``_070546_`` INVx2 made a BUFx2, before the bank pin                1     81 s
            ``u_bank3.rel_slot[6]``
kvf_bank    ``_31345_`` AND2x2 made an OR2x2, deep in the logic                 2     261 s
kvf_top     ``u_bank0`` scan inputs 0 and 1 swapped, as a mis-stitched chain    1     78 s
            would leave them once the chain is traced back
==========  ==================================================================  ====  ======

Every change fails the target. The third one ends without an answer, because the checker finds
no relation between the registers and no trace to an output within the 300 s budget. It also
ended as exit 2 with a 900 s budget (after 620 s) and with the reset named. A fault like this
costs CI the whole budget of its level, and the target still fails.

Other results
-------------

The top under ``golden_x: free`` ended as exit 2 after 749 s of a 900 s budget. Its RTL has x in
the AHB bridge's ready logic and in reads past the seventh entry of the response FIFOs, and under
``dont_care``, which lets such an x take any value, the top passes in 16 s. Which x held the
search up was not traced. Run equiv-first found the top's synthesized netlist equal under
``free``, so the stricter claim may be reachable with more work on the layout netlist.

The earlier equivalence script of commit ``b7ada3c``, run on the same top, fails with exit 1 at
``u_bank0.scan_in[0]``. Its netlist keeps the stitched chains, in which each bank's scan input is
driven by the last flop of a top segment, while the RTL connects it to the top's scan port.

The shared build's bank, laid out from a netlist synthesized before later commits changed the
bank's RTL, fails against the checkout's RTL with exit 1 at ``miss_valid`` after 139 s. That is
the expected result for a stale layout, and the target does not check the age of the database.

Not checked
-----------

- The scan path: ``scan_en`` is held at 0, and the ``scan_out`` ports are off both designs.
- At the top, glitches on clocks and resets and the crossings between ``core_clk`` and
  ``fabric_clk`` (``control_rule`` is off with two clocks).
- At the top, the values that the netlist gives to an x of the RTL.
- The top's routed netlist, since the flow of this commit stops the top at global routing.
