checks-flat-1: flat timing of the top over the routed banks
===========================================================

``make check-flat-top`` times the top with all eight banks as real hierarchy. The router reads the
top's netlist and the routed bank netlist once, links ``kvf_top`` with its hierarchy kept, so that
``u_bank0`` to ``u_bank7`` are each an instance of that one bank module, and reads the bank's
parasitics under each instance with ``read_spef -path``. Each mode (``func``, ``shift``) is timed
in a session of its own at each corner, setup at SS and hold at FF, with the clocks propagated
from the top's port through the top's tree into each bank's own tree. The SDC is the top's, read
after the tree as the clock stage reads it, and the SRAM macros keep the 10% derate that the
bank's constraints give them.

The bank's parasitics were extracted from its routed database with the kit's extraction rules.
The rules hold one model, so one SPEF serves both corners. The top has no routed database yet, so
its parasitics were estimated from placement on its clock-tree database, with clock wires on M5
as its clock stage estimates them. Every line that the check prints says so
(``top parasitics estimated from placement``): the figures are estimates, not sign-off figures.
Once a routed top exists, ``FLAT_TOP_SPEF`` takes its SPEF and ``FLAT_TOP_STAGE`` its netlist.

Inputs and commands
-------------------

The check is ``scripts/flat_timing.tcl`` and ``scripts/flat_parasitics.tcl`` with their targets in
``scripts/checks.mk``, at commit dc6ca44. The inputs were copied into the check's own folder first,
so that no rebuild could change them during the runs:

==========  ========================================================================================
Input       Source
==========  ========================================================================================
bank        ``5_2_route`` (database and netlist) of the bank layout's base build, routed on top of
            commit 5680a7e with the bank flow's changes that were not committed at the time
            (``flow/kvf_bank/clock.tcl``, ``floorplan.tcl``, ``setup.tcl``), so no commit
            rebuilds it exactly. 45,775 cells, routed +30.4 ps setup and +7.1 ps hold alone.
top         ``4_cts`` (database and netlist) of run ``top-cts-1``, the clock stage of commit
            1281cd2, 76,625 cells.
views       For comparison only: the bank views that the top's tree was built against
            (``cts36``, written from the band-36 bank's ``4_cts``), and views written here from
            the routed bank above with the bank's abstract stage of commit fe53216
            (``ABSTRACT_STAGE=5_2_route``, one corner a session).
==========  ========================================================================================

::

    make check-flat-top FLAT_BANK_DATABASE=<copy>/5_2_route.odb FLAT_BANK_NETLIST=<copy>/5_2_route.v \
        FLAT_TOP_DATABASE=<copy>/4_cts.odb FLAT_TOP_NETLIST=<copy>/4_cts.v
    make check-flat-top-views FLAT_BANK_VIEWS=<views> FLAT_DIR=<build>/checks-flat-views-route ...

The whole check, extraction and estimate included, took 59 s at four threads for about 443,000
cells (eight banks of 45,775 and the top's 76,625, fill left out).

Results
-------

=====  ======  =====  ==========  =================  ==========
Mode   Corner  Check  Worst ps    Worst crossing ps  TNS ps
=====  ======  =====  ==========  =================  ==========
func   SS      setup  -42.5       -42.5              -1,259.7
func   FF      hold   +3.9        +3.9               0
shift  SS      setup  +7,242.3    +7,242.3           0
shift  FF      hold   +3.9        +3.9               0
=====  ======  =====  ==========  =================  ==========

The check fails: functional setup at SS misses by 42.5 ps, and every one of the worst paths
crosses a bank boundary::

    flat func slow: top parasitics estimated from placement (kvf_top.spef), not a sign-off figure
    flat func slow: setup worst -42.5 ps, total negative -1259.7 ps, from u_fill_dispatch.bus_context[126]$_DFFE_PP_ to u_bank4/fill_context_q[126]$_DFF_P_
    flat func slow: crossing setup -37.4 ps from u_sequencer.asg_len[5]$_DFF_P_ to u_bank7/u_dropoff.incoming[8]$_DFF_P_
    FAIL flat func slow: setup worst -42.5 ps (crossing a bank boundary -42.5 ps)
    PASS flat func fast: hold worst 3.9 ps (crossing a bank boundary 3.9 ps)
    PASS flat shift slow: setup worst 7242.3 ps (crossing a bank boundary 7242.3 ps)
    PASS flat shift fast: hold worst 3.9 ps (crossing a bank boundary 3.9 ps)
    FAIL flat kvf_top: func-slow

The worst path leaves a top flop of the fill dispatch whose clock arrives at 560.6 ps and reaches
the pin ``u_bank4/fill_context[126]`` at 1,158.6 ps after an inverter and eight buffers. Inside the bank it
passes five hold buffers (``hold5515`` to ``hold8908``, 161.9 ps) to a flop whose clock arrives
at 474.9 ps, 85.6 ps before the launching flop's. The fill and drop-off inputs of banks 4 and 7
are the worst. The worst hold path runs the other way, from ``u_bank1/u_pipe.res_pa[45]`` through
one inverter to ``u_port1.result_pa[45]``, whose clock arrives 48 ps after the bank flop's.

Every loaded driver has parasitics. The 231 drivers without them have no load (unused outputs of
full adders, a tie cell and the register files, and unused AHB inputs). The shift mode's hold figure is the
functional path above, because the scan flops' ``D`` hold checks stay timed with ``scan_en`` held
high.

Flat timing against the bank views
----------------------------------

The top's own report after its tree (``4_cts``, run ``top-cts-1``) times the banks by their views,
with the flow's constraints, in which both test controls are free and both corners are loaded. The
same script with ``BANK_VIEW`` links the banks to a view instead, on the same top parasitics, so
that the columns differ only in how the banks are timed:

=======================  ==================  =================  ============  ========  =========
Check                    ``4_cts`` report    ``cts36`` views    Routed views  Flat      Flat less
                                                                                        ``cts36``
=======================  ==================  =================  ============  ========  =========
func setup SS            -8.4                -8.9               -42.5         -42.5     -33.6
func setup SS, crossing                      +5.3               -42.5         -42.5     -47.8
func hold FF             +5.1                +5.2               +3.0          +3.9      -1.3
func hold FF, crossing                       +12.7              +3.0          +3.9      -8.8
shift setup SS                               +7,283.5           +7,240.3      +7,242.3  -41.2
shift hold FF                                +5.2               +3.0          +3.9      -1.3
func setup TNS SS        -40.4               -45.3              -1,270.4      -1,259.7
=======================  ==================  =================  ============  ========  =========

The ``cts36`` column repeats the top's own report within 0.5 ps (its worst path is the same,
``gth_req_queue[1]`` to ``u_gth_ingress.u_skid.head_data[158]``). The views written from the
routed bank give the flat figures within 2 ps (setup at SS equal, hold 0.9 ps pessimistic in the
views), so the views themselves are sound, and the loss of 33.6 ps of setup and 8.8 ps of crossing hold comes
with the bank: the top's tree was balanced against the band-36 bank's tree database, and the
routed bank since has more hold buffers (4,807 against 3,510 cells named ``hold*``) and a
different tree. The ``cts36`` view gives ``u_bank4/fill_context[118]`` a setup time of -64.7 ps, and the routed
bank's view gives ``fill_context[126]`` -13.3 ps.

Bad inputs
----------

Each of these ran the same target on a broken copy (``FLAT_DIR`` pointed at a folder of its own,
and the good bank SPEF given by ``FLAT_BANK_SPEF``, which holds the same net and pin names):

==============================================================  ====================================
Copy                                                            Result
==============================================================  ====================================
``hold5515`` at the bank's ``fill_context[126]`` input made     FAIL, func setup -124.0 ps (from
``HB4xp67`` (a delay cell) in the bank netlist                  -42.5)
``_35419_`` on the ``res_pa[45]`` output made ``INVx3`` SLVT    FAIL, func and shift hold -4.8 ps
and its flop ``u_pipe.res_pa[45]`` SLVT, in the bank netlist    (from +3.9)
no bank SPEF                                                    FAIL, no run
the top's SPEF given as the bank's                              FAIL, no run
==============================================================  ====================================

::

    flat func slow: crossing setup -124.0 ps from u_fill_dispatch.bus_context[126]$_DFFE_PP_ to u_bank4/fill_context_q[126]$_DFF_P_
    FAIL flat func slow: setup worst -124.0 ps (crossing a bank boundary -124.0 ps)

    flat func fast: crossing hold -4.8 ps from u_bank1/u_pipe.res_pa[45]$_DFFE_PP_ to u_port1.result_pa[45]$_DFF_P_
    FAIL flat func fast: hold worst -4.8 ps (crossing a bank boundary -4.8 ps)
    FAIL flat shift fast: hold worst -4.8 ps (crossing a bank boundary -4.8 ps)
    FAIL flat kvf_top: func-slow func-fast shift-fast

    FAIL flat func slow: no file 'build/checks-flat-bad-spef/kvf_bank.spef'
    FAIL flat kvf_top: func-slow func-fast shift-slow shift-fast

    FAIL flat func slow: build/checks-flat/kvf_top.spef is written for kvf_top, not kvf_bank

The hold copy is the one that shows the check turning on a bad input, since setup already fails
on the good one. With the inverter alone made faster the hold slack fell only to +0.01 ps, so the
flop was changed too. A session that stops without a verdict (a script error in an early version
of the views target) also failed, with ``the router stopped with no verdict``.

Not run or open
---------------

- The top's parasitics are estimated from placement on its clock-tree database. No top route
  exists, and the top's global route left an overflow of 329,344, so these figures will move.
- The SRAM macros have typical views only, taken at both corners with the bank's 10% derate.
- One extraction model serves SS and FF, couplings are timed as ground, and no crosstalk or
  signal-integrity analysis was run.
- The port budgets' reference register comes from the mean clock arrival over every register of
  the flat design, the banks' included, where the top's own flow sees only the top's registers.
- The bank database is not from a commit, and the bank is still being changed, so the check must
  run again on the bank that is handed over.
- Sign-off was not run on these inputs. ``check-flat-top`` is not part of ``checks-top`` or CI.
