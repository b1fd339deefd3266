p2m-sizing-1: the p2m bank synthesized and placed in the base floorplan
=======================================================================

The p2m patch (six 2 MB entries per bank, see the p2m revision notes in
``eco/``) was applied to a copy of the bank RTL, synthesized with the base's
script and placed with the base's floorplan and placement scripts. We ran
from a clean export of commit 5680a7e, with three threads for synthesis and
layout::

    make -f Makefile -f eco/eco.mk p2m-check THREADS=3
    make bank-place REV=base SYNTH_DIR=build/p2m/base-synth BANK_DIR=build/p2m/kvf_bank-base THREADS=3

The second line places base from the same commit beside it, so that both
sides share one flow (the M6 bands over the bank are 3.6 um at this commit).
The base bank of run base-mr18-1 (the database in ``build/kvf_bank-base``)
gives the same figures within noise: 40,285 cells, 6,839.6 um2, +81.4 ps and
57.5%. The macros have typical-only views, so every slack is an estimate.

Results
-------

=========================================  ==========  ==========  ================
figure                                     base        p2m         change
=========================================  ==========  ==========  ================
cells at synthesis                         34,840      36,159      +1,319 (+3.8%)
registers at synthesis                     11,309      11,907      +598 (+5.3%)
standard-cell area at synthesis (um2)      5,731.9     5,944.8     +212.9 (+3.7%)
synthesis slack estimate (ps)              +6          +2
cells and taps after placement             40,277      41,980      +1,703 (+4.2%)
cell and tap area after placement (um2)    6,841.7     7,117.7     +276.0 (+4.0%)
placed setup WNS at SS (ps)                +84.9       +58.4       -26.5
placed hold WNS, before the tree (ps)      -9.9        -10.4
partition utilization after placement      57.5%       59.9%       limit 64% for p2m
=========================================  ==========  ==========  ================

The synthesis areas leave out the 3,852.6 um2 of the seven macros, which
synthesis counts (9,584.6 and 9,797.4 um2 in all). The 598 registers are the
six entries (6 x 85 bits), their valid bits and pointer (12), the hit and
frame in B2 and B3 (2 x 28), and ``fill_page_2m`` in the input register,
the 18 merge registers and the replay engine (20). The other 721 cells are
the three compares of each entry (lookup, write and clear), the frame
selection, the victim choice and six clock gates. The growth is about half
of the 8% that the Ashford-KVF specification (section Revisions) expects.

Partition utilization is the area of standard cells and taps (no fill) over
the core less the macros and their 2 um halos inside it. The core is
131.058 x 128.790 um (16,879.0 um2) and the macros and halos cover
4,987.4 um2 of it, which leaves 11,891.6 um2. So p2m is at
7,117.7 / 11,891.6 = 59.9% and base at 6,841.7 / 11,891.6 = 57.5%. The
floorplan check's figure and a separate count from the DEF files agree.

Die (133.248 x 130.950 um), macro placements and all 790 pin shapes of the
p2m DEF are those of base, and only the names of the four ``scan_out`` nets
differ. Each of the four chains holds 2,977 flops instead of 2,827.

Timing
------

The worst p2m path is base logic, the replay engine's read of its register's
fill through the merge registers' select mux::

    Startpoint: u_replay.eng_reg[1]$_DFFE_PP_
    Endpoint: u_replay.phase[0]$_SDFFE_PP0P_
    u_replay.phase[0]$_SDFFE_PP0P_/D  775.38  716.94   58.44 (MET)

An earlier placement of the same netlist from the working tree, with 2.4 um
M6 bands, gave +43.0 ps (worst on the retry list's head read), so the placed
WNS moves by about 15 ps with settings that do not touch the logic.

The new logic loses most on the B3 decision, where a 2 MB hit now joins the
way compares behind the translation macros' read data. Worst slack at SS
after placement, by endpoint:

=========================================  ==========  ==========
endpoint                                   base (ps)   p2m (ps)
=========================================  ==========  ==========
``u_pipe.b4_miss``                         +194.0      +69.3
``u_pipe.done_valid``                      +136.3      +73.5
``u_pipe.b4_pa``                           +109.8      +99.4
``u_page2m.frame_b2`` (B1 compare)                     +70.5
``u_page2m.hit_b2`` (B1 compare)                       +136.0
entry clock-gate enables (fill write)                  +257.9
=========================================  ==========  ==========

Checks
------

Verilator ``--lint-only -Wall`` gives the same warnings on the patched RTL
as on base, for ``kvf_bank`` (17, unused package parameters) and for
``kvf_top`` (22). Synthesis gives the same warnings as base: seven reads
past the end of an 18-entry array in the merge registers and a FIFO, and one
for each instantiated clock gate, now 60 instead of 54. The
patch step was seen to fail on a patch with one changed context line.

``make p2m-check`` fails at this commit for a cause outside the p2m change,
and so does ``make bank-check`` for base. The bank settings now read
``TOP_M6_BAND`` with ``info exists``, which the floorplan check's safe
interpreter answers with ``.``::

    Error: check_floorplan.tcl, 48 expected boolean value but got "."

With a copy of the settings without that override, base passes all 41
rules. p2m then fails three chain rules::

    FAIL chains: 4 chains hold 11112 of 11907 scan flops, lengths 2976 2182 2977 2977
    FAIL chains: the 4 chains on core_clk differ in length by 795
    FAIL chains: chain links: {scan_out[1] is driven by flop:u_pipe.cfg_pd_q\[10\]$_DFF_P_, not by the chain's last flop}

The chain is intact. Placement repair put the SI pin of
``u_page2m.g_entry[4].page_q[4]`` behind a CKINVDCx20 and an inverter on
the functional output of ``u_pipe.b1_va[29]``, and the check's walk back from
an SI pin passes BUF, HB and INV cells but not CKINV cells. A copy of the
check that also passes CKINV cells gives 41 of 41 for p2m. Neither the
settings nor the check was changed here, and both faults stay open.

Hazards
-------

- A 2 MB entry and a 4 KB way can both hit. The 2 MB entry wins, and the
  result is the same only when the 4 KB frames of the 2 MB page follow its
  2 MB frame, that is ``fill_frame[8:0]`` equals VA[20:12] of the missed
  page. The bank does not check this, so with another host table a later
  hit on the missed page itself gets ``{fill_frame[35:9], va[20:0]}`` where
  its replay got ``{fill_frame, va[11:0]}``.
- Fills of two pages of one 2 MB page go into one entry, so two entries
  never hold one key and page and the OR of the frames in B1 never mixes
  two frames. With an inconsistent host table the later fill's frame wins.
- A lookup takes its hit and frame from B1. One that passed B1 before a
  deregistration cleared its entry can still hit it, as it can still use a
  context read before the sweep. It was admitted before the command
  completed.
- The clear happens in the cancel cycle. A register of the key allocated
  after the cancel by a lookup still in B1 to B4 can write a 2 MB entry
  after the command if the fetch engine answers it with OK, as a 4 KB
  translation can in base.
- A 2 MB fill also writes the 4 KB translation, which spends a way entry
  that the 2 MB entry already covers.
- Lookups of other 4 KB pages in a cached 2 MB page no longer miss, so the
  bench's miss counts with ``fill_page_2m`` set will differ from base.

Not run
-------

No testbench run of the p2m RTL, no equivalence run, no four-state or scan
shift simulation, no clock tree, routing or sign-off of the p2m bank, and no
hold check at FF. There is no p2m sign-off configuration yet. In
base-mr18-1 the cell area grew by 7.5% from placement to routing (6,839.6 to
7,354.0 um2). The same growth would take the routed p2m bank to about
7,650 um2, or 64.4%, just over its 64% limit, so the limit must be checked
on the routed p2m bank. That figure is an estimate, not a run.
