First equivalence runs of the bank
==================================

The equivalence job of ``make equiv`` was first run on the netlists of run synth-first (commit
a0d74fe) and on two layouts of the bank from that netlist, with ``scan_en`` held at 0 and the scan outputs
taken off both designs.

======================================  ================  =======
Netlist                                 Verdict           Time
======================================  ================  =======
``kvf_bank`` after synthesis            equivalent        8 s
``kvf_top`` after synthesis             equivalent        41 s
``kvf_bank`` after placement            not equivalent    about 50 s
``kvf_bank`` after routing              not equivalent    about 50 s
======================================  ================  =======

The placed and the routed bank both differ first at the output ``res_fault[0]``. The checker
lists 4,472 points that differ, which start at the context macro's inputs (``u_ctx_ram.u_ram``
pins ``we_in``, ``ce_in`` and ``addr_in``). Holding ``test_mode`` at 0 as well changed nothing.
The floorplan netlist could not be compared, because its scan inputs are still open there. The
registers that the checker reports without a partner (``u_pipe.b3_rpage[7:0]``) are unread bits
that synthesis already removed, and they are not the cause.

The difference therefore entered between the floorplan and the end of placement, where the scan
chains are stitched and the first repair runs. The bank was laid out again at 09:17 from the same
netlist, with the layout scripts of commit f975718, and that routed netlist is equivalent to the
RTL (8 s). The cause of the earlier difference was not traced. The top's layout netlist was not
compared.

======================================  ================  =======
Netlist                                 Verdict           Time
======================================  ================  =======
``kvf_bank`` after routing, f975718     equivalent        8 s
======================================  ================  =======
