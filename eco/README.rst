p2m revision
============

The p2m revision gives each bank six fully associative 2 MB translations in
flops, beside the two 4 KB translation ways. The base RTL stays frozen, so the
change is kept here as a patch (``p2m.patch``, a unified diff against
``rtl/``) that make applies to a copy. Ports, pins and outline are those of
the base bank, and ``fill_page_2m`` was already a bank port.

Entries
-------

==========  ====  ==========================================================
field       bits  contents
==========  ====  ==========================================================
valid       1     cleared by reset and by a deregistration of the key
key id      15    ``index[17:3]``, as in a translation way
page        43    VA[63:21]
frame       27    PA[47:21], taken from ``fill_frame[35:9]``
==========  ====  ==========================================================

An entry is keyed like a translation way, by key id and page. The variant is
checked against the cached context, as for a 4 KB hit.

Operation
---------

A merge register now keeps ``fill_page_2m`` with the rest of its fill. When
the replay engine decides the cache writes of a fill with the bit set, it
also writes a 2 MB entry, under exactly the conditions of the 4 KB
translation of the missed page (status OK, context valid with the right tag,
page inside the region, register not cancelled), in the same B0 pause. The
4 KB translation is written as well. The fill goes into the entry that
already holds its key and 2 MB page, else into the lowest free entry, else
into the entry under a round-robin pointer, which then moves on. So a key
and page never has two entries.

Each lookup compares its key id and VA[63:21] with all six entries in B1,
and the hit and the frame of the hitting entry are registered into B2
together. A fill that rewrites an entry later cannot change a lookup already
past B1. In B3 a 2 MB hit wins over the ways and gives
``pa = {frame, va[20:0]}``. The checks of a 4 KB hit apply unchanged
(variant, domain, access, bounds, crossing, region), and a lookup that hits
only a 2 MB entry is not a translation miss. Replays still take the 4 KB
frame of their own fill.

A deregistration clears every entry of its key in its cancel cycle, before
the sweep of the ways. No fill writes the caches while the command runs, so
a write and a clear never meet.

Files
-----

=============================  ================================================================
file                           change
=============================  ================================================================
``kvf_pkg.sv``                 entry count and the widths of the 2 MB page and frame
``bank/kvf_bank_page2m.sv``    new: the entries, the B1 compare, the victim choice and the clear
``bank/kvf_bank.sv``           registers ``fill_page_2m`` and instantiates ``u_page2m``
``bank/kvf_bank_merge.sv``     keeps ``fill_page_2m`` in each register's fill
``bank/kvf_bank_replay.sv``    decides the 2 MB write with the 4 KB one and gives its key id
                               and page
``bank/kvf_bank_pipe.sv``      carries the 2 MB hit and frame to B3, where they win over the ways
=============================  ================================================================

Build
-----

``eco/eco.mk`` holds the targets. The synthesis and layout are those of the
base (``tools/`` and ``flow/``), with the RTL folder and the netlist changed.
With ``REV=p2m`` the synthesis rule itself reads the patched copy and waits for
it, so the layout and sign-off targets of the main make file build the p2m bank
from a clean checkout, for example
``make bank-gds bank-abstract REV=p2m`` or ``make signoff-kvf_bank REV=p2m``.
``make check-macros-p2m`` then compares each macro's place and orientation with
the routed base bank's.

=============  ==========================================================================
target         what it does
=============  ==========================================================================
p2m-rtl        copies ``rtl/`` to ``build/p2m/rtl`` and applies the patch without fuzz,
               so it fails unless every hunk's context matches exactly
p2m-synth      synthesizes the bank from that copy into ``build/synth/kvf_bank-p2m``
p2m-place      floorplan, power grid and placement of that netlist in
               ``build/kvf_bank-p2m``, from the base's scripts
p2m-check      floorplan rules on the placed p2m bank, with the p2m utilization limit
p2m-patch      rewrites ``p2m.patch`` from an edited copy of ``rtl/`` named by
               ``P2M_EDIT``
=============  ==========================================================================

For example ``make p2m-check THREADS=3`` runs the first four in turn. Its
figures are in the run record p2m-sizing-1.

``make bench REV=p2m`` builds the testbench from the patched copy and runs
every base test and the ``p2m`` test with ``+rev=p2m``. The sign-off reads
the same copy through ``designs/kvf_bank-p2m.json`` and
``designs/kvf_top-p2m.json``, so ``make p2m-rtl`` must run first.

The base top's placed netlist
=============================

Any change to the RTL redraws the whole top's placement, because synthesis
optimises across the units, and the top's route is sensitive to the draw. So
the base top is placed and routed globally from one netlist, that of the RTL
in ``placed.patch`` (``rtl/`` without the four ready-gate synchronisers and
their gates, a reverse patch on ``rtl/``), and the logic by which the netlist
of ``rtl/`` differs from it comes in as a patch ahead of the detailed route
(record top-full-14):

=============================  ================================================================
step                           what it does
=============================  ================================================================
``make placed-rtl``            copies ``rtl/`` to ``build/placed/rtl`` and applies
                               ``placed.patch`` without fuzz
``make placed-synth``          synthesizes the top from that copy into
                               ``build/placed/synth/kvf_top-base``, with the base's
                               script and settings
top flow to ``5_1_grt``        floorplan, placement, clock tree and global route of that
                               netlist, with the base's scripts
``mend_patch.tcl``             ``scripts/eco_patch.py`` compares the netlist of ``5_1_grt``
                               with the synthesis netlist of ``rtl/`` and writes the patch
``5_1_patch``                  ``flow/kvf_top/patch.tcl`` applies it, places the new cells
                               and repairs only what it changed
``5_2_route`` and on           the detailed route and the rest of the base flow
=============================  ================================================================

The sign-off's equivalence checks compare the final netlist with the
synthesis netlist of ``rtl/`` and with ``rtl/`` itself, so they prove the
patch. ``placed.patch`` changes only when the top is to be placed anew.
