top-m6-1: M6 over the banks for the top's horizontal buses
==========================================================

``top-trial-1`` overflowed in the horizontal layers of the channels, while
the bank of ``bank-trial-1`` used only 29% of its own M6. The plan's fallback
is horizontal wiring on M6 through the banks. We took it in a form that keeps
the bank's pins: between each pair of the bank's M6 straps (5.4 um pitch) a
band of 2.4 um is kept free of the bank's own wires by a routing obstruction,
and the bank's abstract opens the same bands in its M6 obstruction. That is
22 bands, 825 M6 tracks over each bank, next to the 770 tracks of each
channel. The bank's pins, outline and straps stay as they were, so the p2m
bank takes the same abstract. Same trial netlists as before::

    make bank-route bank-abstract bank-check BANK_DIR=build/kvf_bank-base/exp-m6 BANK_NETLIST=<bank trial>
    make top-grt top-congestion BANK_DIR=build/kvf_bank-base/exp-m6 TOP_DIR=build/kvf_top-base/exp-m6 \
        BANK_NETLIST=<bank trial> TOP_NETLIST=<top trial>

The run came from the working tree that was then committed as ``f975718``;
its bank views were still written with the inputs' drive set to zero instead
of from the views' own constraints, which came in the same commit.

Bank
----

The bank gives up half of its M6 and moves those wires to M4 (M4 usage 31.8%
to 39.2%, M6 resource 249,537 to 122,553 at 27.8% usage). It still routes
with no violation.

=================  ============  =========
figure             bank-trial-1  bank-m6-1
=================  ============  =========
cells (routed)     38,014        38,674
area um2           6,083.2       6,170.4
WNS ps (extracted) 18.1          31.7
hold ps            6.1           4.0
grt overflow       26            15
router violations  0             0
=================  ============  =========

Top
---

=================  ===========  =========
figure             top-trial-1  top-m6-1
=================  ===========  =========
M6 resource        373,930      1,304,014
M6 usage           149.0%       78.6%
M2 / M4 usage      124% / 124%  99% / 98%
total overflow     960,985      545,569
short gcell edges  496,445      75,296
die above 100%     51%          41%
=================  ===========  =========

The bands take the long horizontal buses (M6 demand 1,025,252 tracks), and
the overflow falls by 43%, but the route still does not close. Almost no
congested gcell lies over a bank now (537 of the worst 20,000). What is left
is inside the channels: horizontal in the south channel (81,198 tracks over
among the worst gcells) and in the row channel (39,915), and vertical in the
channels between columns 0 and 1 and between 2 and 3 (67,251), where the
cells of the top sit at 72% of the rows and wire to each other. The picture
is ``top-m6-1-congestion.png``, drawn by ``scripts/congestion_map.py``.

Decision
--------

The bands stay in the flow (``top_m6_band`` in the bank's settings): they
cost the bank 87 um2 of cells (0.8 points of partition utilization) and cut
the top's overflow by 43%, and they change no pin. They do not close the top on their own. The trial top is
about twice the plan's area, and its cells crowd the channels, so the next
step is the top's size (a question for its RTL), then routability-driven
placement of the top. Not run: detailed routing of the top, any sign-off
step. The figures rest on RTL that is still changing and on typical-only
macro views, so they are estimates.
