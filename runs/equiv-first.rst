First equivalence runs of the bank
==================================

The equivalence job of ``make equiv`` was first run on the netlists of run synth-first (commit
a0d74fe) and on the bank's layout of that netlist, with ``scan_en`` held at 0 and the scan outputs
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

The difference therefore enters between the floorplan and the end of placement, where the scan
chains are stitched and the first repair runs. It has not been traced further here. The top's
layout netlist was not compared.
