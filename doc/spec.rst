=========================
Ashford-KVF specification
=========================

Ashford-KVF validates memory keys for the 800G RDMA NIC. Three clients
(gather, placement, atomic) send lookups, and each gets back a 48-bit
physical address or a fault, in order within its queue. Eight identical bank
partitions each cache key contexts and 4 KB translations, merge misses in
flip-flop merge registers, and park lookups and results in a slot memory.
The top spreads lookups over the banks by key, sequences each of the 32
queues, releases results in order, sends misses to the host-table fetch
engine over one fill interface and holds the AHB-Lite registers. The block is
built in ASAP7 and signed off at SS (0.63 V, 100 C), with hold also at FF.

What the ports and registers do is specified in the document Ashford-KVF
interface, and this text does not repeat it. Here we describe how the block
is built to do it.

Levels and names
================

==========================  ===========================================================
item                        name
==========================  ===========================================================
top module and level        ``kvf_top``
partition                   ``kvf_bank``, instances ``u_bank0`` to ``u_bank7``, written
                            out, each with the default ``MERGE_REGS`` = 18
clocks                      ``core_clk`` 0.833 ns, ``fabric_clk`` 1.25 ns, asynchronous
resets                      ``core_rst_n``, ``fabric_rst_n``
modes                       ``func`` (scan_en = 0, test_mode = 0), ``shift``
                            (scan_en = 1, test_mode = 1, both clocks at 10 ns)
revisions                   ``base``, and ``p2m`` with 2 MB pages
sign-off configurations     one for each level, with ``rev`` set to ``base`` or ``p2m``
==========================  ===========================================================

Units
=====

Top
---

The top is a set of small units in the channels between the banks.

Client ingress
  A two-entry skid buffer on each client link. ``X_req_ready`` is its
  registered "not full" flag.

Queue sequencer
  An eight-deep window for each queue. Each cycle it takes the head of
  every client's skid buffer, checks the queue's window and the credits
  of the bank's drop-off FIFO, and gives up to three lookups a sequence
  number, in client order when they share a queue. It keeps the client, the client's tag and
  the bank for each sequence number, so none of them crosses the die.

Request path
  The sequencer's registered assignment bus, one lane for each client, runs
  along the south channel to every bank's ``req_`` lanes, with a valid for
  each bank and lane. The drop-off FIFO is in the bank. The sequencer keeps
  four credits for each bank and takes back one for each cycle in which
  the bank's ``req_credit`` is high, registered once at the bank's pins.

Completion collector and release scheduler
  The collector keeps a done bit for each of the 256 slots. Each cycle the
  scheduler picks, for each client, one queue whose head is done and belongs
  to that client, and sends its release to the bank. At most one release
  reaches a bank in a cycle, and a bank whose ``stat_replay_wait`` is high
  gets none while it stays high (see Fills and replays). The window entry frees in the cycle after
  its release is issued. A release is issued only against a free entry in
  that client's response FIFO, so no result is lost while ``X_rsp_ready`` is
  low. The scheduler reads only registers that stand beside it: the done
  bits, a copy of each bank's replay flag and a copy of each response FIFO's
  return. The sequencer takes the releases into a register of its own too.
  A bank port or a client pin can then be placed apart from the scheduler
  without a path that crosses the die and runs through its pick in one cycle.

Response path
  Results come back from the banks a fixed time after their release and go
  into that client's nine-entry response FIFO at its pins.

Miss arbiter and fill dispatch
  The arbiter works in two levels. Each half of the die (banks 0, 1, 4, 5
  and banks 2, 3, 6, 7) takes its banks' held misses round robin into a
  register of its own, and the root takes the two halves in turn onto the
  miss channel, so one miss bus from each half runs to the pins instead of
  eight. A bit for each of the 256 tags is set when a miss leaves on the
  miss channel and cleared when its fill is taken. The dispatch sends a fill
  to bank ``fill_tag[7:5]`` as register ``fill_tag[4:0]`` when the tag's bit
  is set, and drops it otherwise.

AHB bridge and register file
  The bridge's fabric half takes the AHB-Lite transfers and passes each one
  to the core half by a four-phase request and acknowledge, with address,
  write data and read data held in flops while the request is up. The core
  half holds the registers, broadcasts PD writes on every bank's ``cfg_``
  port and sends deregistrations on ``inv_``.

Resets, clock gates and scan
  ``kvf_reset_sync`` for each reset, ``kvf_sync`` for each bit that crosses
  between the clocks, ``kvf_clock_gate`` on the wide register groups, and
  the scan ports. Chain ``4*b + c`` of the top's ``scan_in`` feeds bank b's
  chain c and then a segment of the top's core flops, and chain 32 holds
  the fabric-domain flops. The reset synchronisers, the register file's
  ``kvf_sync`` and the bridge's control flops (state, request, ready and
  response) are reset asynchronously, the bridge's from a fabric-domain copy
  of its synchronised reset, so that no flop sees the synchroniser's own
  asynchronous clear. That copy falls an edge late, so the synchroniser's
  output itself gates ``ahb_hreadyout`` high and ``ahb_hresp`` low. The
  skid buffers behind ``X_req_ready`` and ``fill_ready`` are reset from the
  core-domain copy, and each of the four pin groups has a synchroniser of
  its own beside its pins, with no test-mode bypass, that gates its ready
  low from the fall of ``core_rst_n``. The kit has no scan flop with an asynchronous reset, so
  these 20 flops stay out of the chains. The bridge's
  own ``kvf_sync`` (acknowledge and core reset) has no reset, so both are
  known as soon as the bridge leaves reset.

Bank
----

The bank takes up to three lookups a cycle on its three request lanes, each
into a lane register at its edge. B0 takes one a cycle, from the four-entry
drop-off FIFO or, while the FIFO is empty, the oldest lane register, and
the other landed lookups go into the FIFO in lane order. The bank holds
three memories, each behind a wrapper.

=================================  ===================  ===============================  =================
instance                           macro                contents                         ports
=================================  ===================  ===============================  =================
``u_ctx_ram``                      fakeram_256x128      key contexts, direct mapped      one read-write
``u_xlt_ram0``, ``u_xlt_ram1``     fakeram_256x64       translation ways                 one read-write
``u_slot_rf0`` to ``u_slot_rf3``   fakeregfile_128x64   256 slots of 128 bits            one read, one write
=================================  ===================  ===============================  =================

Read data appears the cycle after the address, and a read of an address
written in the same cycle returns the old word. The slot memory is two
address halves by two 64-bit halves. ``queue[4]`` picks the address half,
and ``{queue[3:0], seq}`` is the address inside it.

Pipeline
========

A lookup passes six stages in the bank. The pipeline never stalls behind B0,
so B0 is the only place where a lookup waits, and where the bank makes room
for its own work (fill writes, retries, replays and deregistration).

=====  =====  =========================================================================
cycle  stage  work
=====  =====  =========================================================================
1      B0     input register, index check
2      B1     context read at set ``index[10:3]``, merge-register compare against every
              register
3      B2     context tag and variant check, ``rpage``, translation read of both ways
              at set ``rpage[7:0] ^ index[10:3]``, match vector updated
4      B3     way compare and select, rights, domain, bounds, crossing and region
              checks, done register loaded for a hit or a fault, match vector updated
5      B4     final merge match or allocation (the one-cycle loop), ``done_valid`` out
6      B5     result composed and written to the slot memory, or the lookup parked
=====  =====  =========================================================================

A hit is in its slot at the end of the seventh cycle after it enters the
bank (the lane register, B0 to B4, and the slot write in B5). The
requirements ask for six, so this misses the bound by one cycle, and one
queue streams at 8/12 = 0.67 lookups a cycle (see Hit and release loop).
The miss stays open. Done leaves from B3's register because B4
and B5 have fixed latency, and the top's release cannot reach the bank until
four cycles after done (Ashford-KVF interface, section The bank
partition). The protection domain for the check in B3 comes from the bank's
own 32-entry table, indexed by ``queue``, and so does the domain of every
replay and retry.

Entry formats
=============

The key format and the key context entry (128 bits) are those of the
Ashford-KVF interface (sections Key format and Key context format). The
context cache stores the context exactly as the fill delivers it, at set
``index[10:3]``. The other entries are internal.

=====================  ========  ==============================================================
entry                  bits      fields
=====================  ========  ==============================================================
translation            64        [35:0] frame, [47:36] rpage[19:8], [62:48] key id
                                 ``index[17:3]``, [63] valid
parked lookup (slot)   122       va 64, len 32, access 3, ``index[17:3]`` 15, variant 8
result (slot)          52        pa 48, fault 4
merge register         about     key ``{index[17:3], variant}`` 23, page 52, eight slot
                       320       references of 8 bits with their valid bits, state, the fill
                                 (status 2, context 128, frame 36, page_2m 1)
=====================  ========  ==============================================================

A translation is written at set ``rpage[7:0] ^ index[10:3]`` of the way that
the bank's victim bit names, and the victim bit toggles on every translation
write. Folding the context set into the set index spreads the first pages of
different keys over the sets. The region page on 21 bits, with bit 20 as a
fault, keeps the tag unique for every page of a region (a 4 GB region spans
at most 2^20 + 1 pages), and the fill writes a translation only for a page
with ``rpage[20]`` clear that overlaps the region. So a cached translation
always belongs to one page of one key.

Hit and release loop
====================

A queue streams at 8/L lookups a cycle, where L is the number of cycles from
the sequencer giving a lookup its window entry to that entry being given
again. The table follows one hit from the pins with no conflicts. The cycles
are derived from the units above with one register for each step. After
the scheduler's release register, the bank port's register takes the
release across the die, and the bank sees it five cycles after its
``done_valid``, one more than the four it needs. The cycles are those of the
RTL, and the one-queue bench run confirms the rate.

=====  ======================================================================
cycle  step (from the admission cycle; the RTL gives L = 12)
=====  ======================================================================
0      sequencer gives the window entry
1      assignment bus, lookup sent on the bank's ``req_`` lane
2      lane register loaded at the bank's edge, B0 takes it
3      B0
4      B1
5      B2
6      B3, done register loaded
7      ``done_valid`` at the bank's port, top-side register
8      the collector's done bit
9      the scheduler's offer and pick registers load
10     release issued
11     the sequencer's release register, window entry freed
12     the sequencer can give the freed entry again (L = 12)
12     ``rel_valid`` at the bank's port
15     ``res_valid`` at the bank's port (release + 3)
=====  ======================================================================

With L = 12 one queue streams at 8/12 = 0.67 lookups a cycle, and three
clients, each on a queue of its own, give 2.0 a cycle in all, as the
one-queue bench run measures (2.000). The registers of cycles 8 and 11 let
the bank ports, the collector, the scheduler and the sequencer stand apart
in the channels, and cost two cycles of L. One lookup a cycle per queue would need L = 8, with the sequencer
reusing an entry in the cycle in which its release is issued. Responses
reach the client's pins a few cycles after ``res_valid``, which does not
change L.

A released result reaches its response FIFO six cycles after the release
(release register, port register, three cycles in the bank and the port's
result register) and leaves it one cycle later at the earliest. The scheduler sees the
transfer at the pins two cycles after it (the response unit's register and
its own copy). A release issued in cycle r therefore returns its credit in
time for a release in cycle r+9, and nine entries per client keep one
release a cycle for each client. The workload bench run confirms the count:
with eight entries it falls to 2.669 lookups a cycle (3 x 8/9), and with
nine it keeps 3.000. The RTL had ten entries until this count was checked
after freeze, and the tenth added nothing to the rate.

The sustained rate of three lookups a cycle (keys spread so that each
cycle's three lookups reach three banks, four queues per client) needs only
that each bank takes one lookup a cycle and that every queue stays below its
window, which 0.67 a cycle does with four queues per client. With the bank
drawn at random, two of a cycle's three lookups meet in one bank in 34% of
cycles (1 - 8*7*6/8^3 = 0.34), and the drop-off FIFO's three writes a cycle
and four entries absorb them on the way in. The releases meet the same
collisions on the way out, and there nothing absorbs them. Each client
releases one lookup a cycle from the queue it picked, and each bank takes
one release a cycle because its slot memory has one read port, so a client
whose pick loses its bank releases nothing in that cycle. Three picks on
random banks fall on 8 x (1 - (7/8)^3) = 2.64 banks on average, which is
the rate of the random_bank run (2.634 a cycle), and a drop-off FIFO of
eight entries gave the same rate. Going past it needs a scheduler that
picks, for a client whose pick lost, another queue on a free bank.

The FIFO's depth follows from the credit loop. A lookup sent on the lanes
in cycle s lands in its lane register at the end of s, leaves for B0 at
the end of s+1 at the earliest, from that register or from the FIFO,
raises ``req_credit`` in s+2, and the top's register at the bank's pins
hands the credit back to the sequencer in s+3, which sends against it in
s+4. A credit is therefore out for four cycles, and four entries keep one
bank at one lookup a cycle when it is fed alone.

Misses
======

Merge registers
---------------

Each bank has ``MERGE_REGS`` (18) merge registers in flops, each in one of
the states free, waiting, filled-replaying, with a cancelled flag. Each
lookup compares its key and page with every register in B1 and carries the
match vector to B4. In B2, B3 and B4 it is also compared with the register
allocated in that cycle, and the bits of registers freed meanwhile are
cleared, so it sees every miss ahead of it. Only the final match and the
allocate encode stay in the B4 loop. A register matches when it holds the
key and page, is not cancelled and has fewer than eight references. A lookup
that finds no match allocates the lowest free register that is not reserved,
and the bank queues one miss for it.

For example, lookups A, B and C of one cold page in three consecutive
cycles: A allocates R0 in its B4. B, one cycle behind, sees R0's allocation
in its own B3 compare and merges in B4. C, two cycles behind, sees it in its
B2 compare. One miss goes out.

A register keeps its fill once it arrives. It frees when every lookup parked
on it has been replayed and every lookup that read the caches before the
fill's write has passed B4 (such a lookup missed on stale data and merges
into the filled register).

Retry list
----------

Admission never depends on how many registers are busy, so hits keep
flowing at any ``MERGE_REGS``. A miss that finds no match and no free
register parks in its slot, and its slot reference goes on the retry list, a
FIFO in flops deep enough for every slot (256 references of 8 bits). While
the list is not empty and a register is free, the oldest retry is read back
from its slot and re-enters at B1, and B0 admits nothing in that cycle. The
register is reserved for it until it has passed B4, so a new lookup cannot
take it first. A retried lookup carries its own key id and variant from the
slot, and its domain from the bank's table.

Fills and replays
-----------------

A fill is taken by its register at once. The bank writes the context and the
translation (under the conditions of Ashford-KVF interface, section Misses
and fills) in one B0 bubble. The replay engine then reads each parked
lookup from the slot memory in cycles that no release takes, checks it against the fill's context and
frame, and sends its result down the pipeline in a B0 bubble, through B3
(done) to B5 (slot write), like a hit. Releases win the slot memory's read
port. A replay that has waited 16 cycles for it raises
``stat_replay_wait``, which stays high until the replay has read. The flag
reaches the scheduler through the port's register and the scheduler's own,
so the bank sees no release from the fourth cycle after the flag rises to
the third cycle after it falls, six cycles when the replay reads at once. A
cancelled register's fill writes no cache, and its replays complete with
KEY_INVALID.

Cache clear and deregistration
==============================

The caches' valid bits live in the macros, which hold random bits after
power-up and after scan. After every core reset each bank writes zero to
all 256 context entries and, in parallel, to both translation ways, which
takes 256 cycles, and then raises ``stat_ready``. The top raises
``X_req_ready``, ``fill_ready`` and STATUS.READY when all eight banks are
ready, a few cycles more than the clear itself because of the synchronisers
and the reset's re-registration (Ashford-KVF interface, section Core reset,
gives the bounds).

A deregistration pauses B0 and lets the lookups in B1 to B4 drain. The bank
then cancels every register with the key id, clears the context entry and
sweeps both ways, reading each set and writing back every entry of the key
id as invalid. The sweep takes 256 cycles and one more for each set in
which it clears an entry, so a bank admits nothing for between about 260
and 520 cycles (0.22 us to 0.43 us), and its clients stall behind it. Deregistration is a
rare software command, so the bank keeps no index of each key's
translations.

Floorplan
=========

Bank
----

The bank's figures are estimates from the planned cell count, to be redone
from the first synthesis.

=============================================  ==============================================
item                                           area
=============================================  ==============================================
9,000 scan flops at 0.365 um2 (SDFHx1)         3,280 um2
26,000 other cells at about 0.09 um2           2,340 um2
clock tree, hold and repair (about 10%)        560 um2
base cells                                     6,180 um2
p2m cells (8% more)                            6,680 um2
=============================================  ==============================================

The macros cover 3,930 um2 (one 16.72 x 84 um context macro, two
16.72 x 42 um ways and four 8.36 x 33.6 um slot macros). They stand against
the core's edges, so their 2 um halos lie inside the core only on the sides
that face the logic.

=============================================  ==============================================
macro and halo inside the core                 area
=============================================  ==============================================
context macro, north-east corner               18.72 x 86 = 1,610 um2
both ways stacked, north-west corner           18.72 x 86 = 1,610 um2
four slot macros along the north edge          4 x 12.36 x 35.6 = 1,760 um2
total                                          4,980 um2
=============================================  ==============================================

Partition utilization is the area of standard cells and taps (no fill) over
the core less the macros and their halos inside it. At 64% for p2m the cells
need 6,680 / 0.64 = 10,440 um2, so the core needs about 15,420 um2. The
die's aspect follows from the top: with four banks of width w across, two of
height h down and 12 um channels, a die twice as wide as tall needs
4w + 36 = 2(2h + 24), so w = h + 3. A bank of 128 x 125 um with a 1.08 um
core margin gives a core of 125.9 x 122.9 um (15,470 um2), 10,490 um2 free,
63.7% for p2m and 58.9% for base. The floorplan script snaps the outline to
128.064 x 125.010 um, 667 of the 0.192 um steps at which M5 and M7 tracks
meet, and 455 rows. Sign-off's utilisation_pct counts the macros, and both
figures are reported.

Synthesis with 20 merge registers and the slot macros standing upright
asked for more room, and the outline was frozen with the RTL at
133.248 x 130.950 um (694 steps of 0.192 um and 477 rows), with its core
from (1.080, 1.080) to (132.138, 129.870) um. The routed base bank fills
60.4% of it and the p2m bank 63.0% (runs bank-full-5 and p2m-route-1).

Inside a bank the context macro stands against the east edge and the two
ways against the west edge, mirrored, with their pins toward the logic in the
middle. The slot macros stand along the north edge in two facing pairs, with
the gap between facing pins kept for their wires. The merge registers and
checks fill the middle, between the cache outputs and the slot memory, and
the ingress and egress registers sit along the pins. All 788 bank pins are
on the south edge on M5, grouped by bus, with ``core_clk`` in the middle. M5
has 2,666 tracks on the 128 um edge, so the pins take about one track in
three and a half. The three request lanes (412 pins) are most of them.

Top
---

The banks stand in two rows of four, flush with the west, east and north
edges. There are three column channels in each row, the row channel between
the rows and the south channel along the south edge. The outline is frozen
with banks of 133.248 x 130.950 um and column channels of 11.904 um, so the
die is 4 x 133.248 + 3 x 11.904 = 568.704 um wide. It is half as tall,
284.352 um, which leaves (284.352 - 2 x 130.950) / 2 = 11.226 um each to the
row channel and the south channel. The core is the whole die.

=======================  =========================  ==========
channel                  size (um)                  area (um2)
=======================  =========================  ==========
column channels (six)    11.904 x 130.950 each      9,353
row channel              568.704 x 11.226           6,384
south channel            568.704 x 11.226           6,384
all channels             die less the eight banks   22,122
=======================  =========================  ==========

The top's size is taken from its synthesis. The table gives each unit's
cells, flops and standard-cell area in the kit's SS Liberty, without the
eight banks. ``scripts/unit_area.py`` generates it from the flat netlist of
``make synth-kvf_top``, in which every cell is named under its unit.
Synthesis merges some logic across the units' borders and names those cells
by number. Each of them is given to the one unit it connects to, and those
that connect two units or more are counted apart. Most of these are the
release scheduler's offers, which join the collector's done bits with the
sequencer's slot records, and the sequencer's room checks on the skid heads.

.. Generated by scripts/unit_area.py from build/synth/kvf_top-base/synth.v (make synth-kvf_top); do not edit by hand.

==================================================================  =======  ======  ========  =============
unit                                                                  cells   flops  area um2  flop area um2
==================================================================  =======  ======  ========  =============
``u_sequencer``                                                      15,153   4,332     2,531          1,263
``u_release``                                                         8,175     939     1,093            276
``u_completion``                                                      2,173     256       286             75
``u_gth_ingress`` and the other two ingress units                     3,486   1,113       558            325
response FIFOs (``u_fifo`` of the three response units)               5,845   1,788     1,013            521
response delay lines and counters (the rest of the response units)      510     264        89             77
``u_port0`` to ``u_port7``                                            2,850   1,264       499            369
``u_miss_arbiter``                                                    1,573     402       248            117
``u_fill_dispatch``                                                   2,484     686       367            200
``u_regfile``                                                         2,597     673       372            196
``u_ahb_bridge``                                                        265      91        42             27
``u_core_reset_sync`` and ``u_fabric_reset_sync``                         8       4         2              2
``kvf_top`` itself (reset copies)                                         3       2         1              1
logic at unit borders, touching two units or more                     1,084       0        75              0
total                                                                46,206  11,814     7,175          3,448
==================================================================  =======  ======  ========  =============

The plan took 30,000 cells, about 11,000 of them flops, in about 6,300 um2
with the clock tree, 28% of the channels of its 548 x 274 um outline.
Synthesis gives 46,214 cells with the banks counted, 11,814 of them flops,
in 7,175 um2. The flops are those that the units above describe, for
example 2 x 184 bits in each client's skid buffer, 9 x 65 bits in each
response FIFO and 13 bits of slot record for each of the 256 slots, so the
excess is in the logic. The plan allowed about 1.7 logic cells for each
flop, and the top has 2.9. Three units account for most of the difference.

- The sequencer (15,153 cells, 10,821 of them logic) writes each of its
  3,328 slot-record flops through a select of the three clients' bus lanes,
  and checks every client's head against every queue's window and every
  bank's credits.
- The release scheduler (8,175 cells, 7,236 of them logic) forms each
  queue's offer for each client from its head's done bit, owner and bank,
  and picks among the 32 queues for each client in one cycle.
- The response FIFOs (5,845 cells, 4,057 of them logic) keep their entries
  in flops, with a write select and a read multiplexer on each of the 65
  bits.

The completion collector is small in flops but not in logic (2,173 cells
for 256 done bits), because every done bit is set from the eight bank
ports' slot numbers. Two parts were larger than their derivation and have
been cut. The response FIFOs went from ten entries to nine (see Hit and
release loop), and the fill dispatch keeps tag bits for the banks' 18 merge
registers instead of 20. The skid buffers (two entries), the windows
(eight), the banks' credits (four) and the miss channel's FIFO (two) match
their derivations.

Placement adds buffers and repair. In run top-full-9 the placed cells
cover 10,183 um2, 1.42 times their synthesized area, 46% of the
channels before the tree, against the plan's 28%. The row channel is kept
free of cells while they are placed, so they fill about two thirds of the
column and south channels.

The pins follow the transport engine's bus order on the south edge, west to
east, and the rest enters from the north over the middle two north banks on
M7.

==========================  =====  ======  =================================
group                       pins   edge    width at the average pitch
==========================  =====  ======  =================================
gather (``gth_``)           213    south   128 um
placement (``plc_``)        213    south   128 um
atomic (``atm_``)           213    south   128 um
miss (``miss_``)            94     south   57 um
fill (``fill_``)            177    south   107 um
AHB-Lite (``ahb_``)         93     north
clocks, resets and test     72     north
total                       1,075
==========================  =====  ======  =================================

The 910 south pins over 568.704 um give an average pitch of 0.62 um, so each
client's group lies under about one bank column, and the miss and fill
groups share the east column. Every client bus must still reach all eight
banks, so each runs up over the south row to the row channel and along it.

Over the banks the top routes on M7, which runs north and south, and on M6
in the bands that each bank leaves open (below). Every other horizontal bus
runs in a channel, on M2, M4 and M6. The 11.226 um row and south channels
hold 311 M2, 233 M4 and 175 M6 tracks each (pitches 36, 48 and 64 nm), 719
in all. The plan first
split the buses between the south channel and the row channel, with each
bank row's pins facing the channel below it. The demand at the middle of
the die follows.

=======================================  =======  ===============
bus                                      signals  channel
=======================================  =======  ===============
three request buses (138 each)           414      south
miss bus                                 94       south
three response buses (67 each)           201      row
fill broadcast                           177      row
done and release (8 x (9 + 9))           144      row
=======================================  =======  ===============

That gave the south channel 508 signals (66% of its tracks) and the row
channel 522 (68%). With the south row mirrored, as it is now, every bank pin
faces the row channel and all 1,030 signals run there (134% of its tracks),
so the row channel depends on the bands nearest it in both rows. The request
and fill buses then run once, where the first floorplan needed them in both
channels for the two rows.

That route showed the estimate far short. The channels also carry the
wiring of the top's own 70,000 placed cells, and repair splits each long
bus into buffer trees, so about 1,200 long nets cross the middle of the die
in the south half and 860 in the north half. The router counts about 300
horizontal tracks in a 12 um channel once the cells' own wiring and its
25% margin are taken off. We took the plan's fallback in a form that keeps
the bank's pins: between each pair of its M6 straps (5.4 um pitch) the bank
leaves the top a band of M6 3.6 um wide, 23 bands and about 1,290 M6 tracks
over each bank, and its abstract opens the same bands. The bank's pins,
outline and straps are unchanged, no feedthrough port is added, and the
bank pins are frozen as they are. With the bands the top's overflow fell
from 560,266 to 373,205 tracks at the same netlist. The rest is inside the
top (the south channel's horizontal tracks and the vertical tracks over the
middle two south banks). Mirroring the south row, so that every bank pin
faces the row channel, cut it to 251,123, but the request and release loops
then crossed the south row and missed timing by 207 ps. With the release
loop's registered crossings and the two-level miss arbiter (design review,
finding 22) the mirrored top's first global route overflowed by 57,257, and
its detailed route converges (run top-mirror-1). Both are still open.

The south row's pins are on its banks' north edges and the north row's on
their south edges, so all eight face the row channel. The client, miss and
fill buses (886 signals) run from the south pins straight up M7 over the
south row, in groups between M7 power strap pairs. At the 64 nm pitch they
take about 57 um of M7, five of the 35 gaps of 14.6 um across the die. The
AHB bridge's fabric half and the register file sit in the middle column
channel under the north pins.

Clocking
========

``core_clk`` enters at the north edge over the middle two north banks and
runs down the column channel between columns 1 and 2 (counting 0 to 3 from
the west), the middle of the die, to the row channel. The bank clock pins
sit in the middle of each bank's pin edge, so all eight are in the row
channel, a pair at each of 66.6, 211.8, 357.0 and 502.2 um from the west
edge, 11.2 um apart across the channel. One H-tree in the row channel, with
branches at 145 um and 73 um from the trunk, reaches them and the taps for
the top's own registers. The tree is balanced against each bank's own
insertion, taken from its timing views.

``fabric_clk`` comes down the same column channel to the bridge's fabric
half, also in that channel, and stays there. The two clocks meet only in the
bridge's handshake and the synchronised core reset, so every crossing is a
``kvf_sync`` or data held stable by the handshake.

The tree is built in that shape: three buffers down the column channel, one
for each half of the H and one at each column's leaf. Each leaf drives three
buffers: one for the column's two bank clock pins, one for the tap of the
top's nearest registers, and one that drops over the south bank to the
middle of the south channel as the tap of the nearest port registers. The
port registers, about 1,900 skid, FIFO and holding registers at the data
ports, get taps of their own because the port budgets count from their mean
arrival. The builder makes the trees below the taps. Each bank's view gives
its insertion as the clock pin's clock tree path (203 to 256 ps at SS).
Chains of delay buffers ahead of the taps and the bank drivers bring each
group's mean arrival, with the banks' registers counted at the middle of
that range, to the latest. A chain buffer adds about 26 ps at SS, so the
chains are measured once built and sized again. In run top-full-7 the
registers of both levels saw 540 to 607 ps of latency, 67.4 ps of skew, and
the port registers lay within 12.7 ps of their mean at the tree. After the
route they spread to 44.6 ps against the 41.65 ps that the port budgets
allow at SS, where the route's detours lengthened a few leaf nets.

All macro timing is typical-only, so every slack on a path through a macro
is an estimate, at SS and at FF.

In shift mode each bank has four chains of about 2,830 flops. Each of the
32 core chains runs through a bank chain and about 353 of the top's core
flops. The first of them is the chain's top flop nearest its scan input, so
that the bank's chain input is driven by a register and not straight from a
pin across the die. The bank chain follows, and then the other top flops,
ordered south to north, so that the chain's last flop sits nearest the scan
pins at the north edge. The chains are within 10% of each other in
length. The fabric-domain flops of the bridge form chain 32,
which is short. A load then takes about 3,180 shifts (32 us at 10 ns).

Power
=====

The banks use M1 rails, M5 straps and M6 straps, and their supply pins are
the M6 straps. Each macro has M5 strap pairs of its own across its M4
supply bars, tied up to the M6 straps. The top adds M7 strap pairs over the
whole die, which cross the banks' M6 pins and take the chip's M8 grid at the
points given in the integration notes. The M7 pairs repeat at a ninth of the bank column pitch,
so every bank sees them at the same offsets, and the bank's M5 straps lie
under every pair and halfway between.

In the channels the cells' M1 rails join each strap of their net through a
stack of two cuts 80 nm apart, whose pads on M2 to M5 are about 0.1 um
wide. Every rail has such a stack under every strap, so the stacks stand in
a column across each channel every 16.128 um, and the horizontal wires must
pass between them. With the cuts spread 0.34 um apart, as the grid first
had them, the pads were 0.37 um wide and the columns held 87% of the
detailed router's violations (record top-route-1).

The stack's M3 pad lies across the vertical layer, 108 nm wide and 34 nm
tall, and its two 34 nm sides face the next M3 tracks. The kit's rules ask
25 nm between an M3 edge of 36 nm or less and an edge over 36 nm, and the
technology LEF gives the router only 18 nm there. The final stage therefore
lays a box of the pad's own net over each such pad, 37 or 38 nm tall, so
that its sides are edges over 36 nm, to which 18 nm applies. Each side grows
only as far as the line ends that vias on the nearby M2 and M4 tracks leave
keep the 20, 25 and 31 nm that they keep from the pad now, the kit's and the
router's (flow/kvf_top/pads.tcl; record top-full-17).

The 3% static drop is shared between the levels because their drops add.

=========================  =====  =========  ===============
level                      limit  at 0.7 V   design aim
=========================  =====  =========  ===============
bank, M6 pins to cells     1.0%   7.0 mV     0.9% (6.3 mV)
top, M8 to bank pins       2.0%   14.0 mV    1.8% (12.6 mV)
=========================  =====  =========  ===============

The sign-off judges the drop at the typical corner (0.7 V).

The macro powers are 3.5 mW per context macro, 2.0 mW per way and 1.2 mW
per slot macro, 12.3 mW per bank and 98.4 mW for the eight. The cells' power
comes from the sustained workload's activity. A south bank is fed only where
the top's M7 straps land between the north row's bus groups, so the bank's
own drop run takes its sources at those landing points, and the top's run
models each bank as the current drawn at its M6 pins.

The macro straps are sized by the slot macros, which draw the most current
for their size: about 11 mA at sign-off (the Liberty power on the workload,
6.6 mW, plus the 1.2 mW above), carried across the macro by 45 VDD bars that
have about 0.11 ohm for each um in parallel. A strap pair every 1.824 um
(38 M5 tracks, five pairs over a slot macro) leaves no point of the bars
more than 0.9 um from a strap, which costs at most 1.1 mV (0.16% of the
supply) and leaves the rest of the bank's share to the M6 pins that carry
the current from the top's landing points. Where the nearest landing point
lies more than a strap pitch beyond a macro, as it does 3.3 um east of
``u_slot_rf3``, each M6 pin over the macro gets a second strap beside it
over that distance, and rows that end at a macro's halo get the core's
halfway strap pair over the macro's height.

The spacing of the M8 landings sets most of the top's drop. As an estimate
before any power run, take 30 mW per bank (the 12.3 mW of macros and an
allowance for the cells, to be replaced by the workload's figure). Spread
over the bank's height and its eight M7 pairs, that is about 46 uA for each
um of strap. A 0.544 um M7 strap has about 0.74 ohm per um (from the kit's
RC figures for M7), and fed at both ends of a span S it drops
46 uA/um x 0.74 ohm/um x S^2 / 8, about 4.3 uV x S^2 with S in um. M8 pairs
every 27.4 um (ten over the die's height) keep that near 3.2 mV (0.5%),
about a quarter of the top's share, and twice the spacing would take all of
it. The integration notes therefore ask for that landing pitch. At the
banks' measured 63.4 mW each (run bank-full-4) the same span drops about
6.7 mV.

The top's sign-off feeds each net at the landings (ten pairs, 27.4 um apart
from 13.7 um, 350 points a net). On the routed tops of runs top-full-17
and p2m-top-8 it reads 4.77% and 4.79% on VDD and 4.67% on VSS. The banks' M6 pins alone sit at 2.4
to 2.6%, through the M7 straps and their V6 cuts, and the worst cells are
on the row channel's rows east of the middle column channel, whose cells
reach the straps only over M1 rails of about 70 ohm for each um. The
layout's rail stage moves the cells that load such a rail most, far from
its via stacks, to rows nearby. The drop is over the top's 2.0% share, and
stays open.

Revisions
=========

The p2m revision, the final RTL drop, adds six fully associative 2 MB
entries (key, VA[63:21], frame) to each bank. They are filled when a fill
sets ``fill_page_2m``, compared from B1 beside the two ways, and win over
them in B3. The base revision treats ``fill_page_2m`` as zero. In both,
``fill_frame`` is the 4 KB frame, and p2m takes the 2 MB frame from its bits
[35:9]. The entries add about 8% to the bank's cells, on its tightest path,
so the base revision closes near 59% utilization in the same outline.

The p2m RTL is a patch in ``eco/`` that make applies to a copy, and the frozen
base RTL and scripts stay as they are. The p2m bank is laid out again from the
base floorplan, with the outline, macro placements and every pin unchanged,
and its clock insertion is held within 5 ps of the base's at SS and FF. The
p2m top is a scripted ECO on the base top's routed database that re-balances
the tree and repairs hold against the p2m bank's views, with the outline,
bank placements and pins frozen. Each revision has its own sign-off
configuration with the same limits. The p2m figures are checked at trial
synthesis, before RTL freeze, because the outline must hold them.

Verification
============

The reference model and the self-checking testbench are SystemVerilog and
are written from the Ashford-KVF interface, not from the RTL. The bench
drives ``kvf_top`` with a fetch-engine model that answers from a host table
and shares ``core_rst_n``. Each bank is tested where it stands, through the
top's bench (sign-off's instance ``dut.u_bank0``).

============  ===========================================================================
run           what it does
============  ===========================================================================
workload      keys spread so that each cycle's three lookups reach three banks, four
              queues per client, all hits after warm-up, responses always taken, with
              ``FIGURE lookups_per_cycle`` (the locked goal
              ``bench_lookups_per_cycle`` >= 3.0) and the activity for power; then
              the same stream with each client on queues 4c+1 to 4c+4, on c+3k and
              on four queues drawn at random, each held to 2.99 a cycle or more
              (``shifted_``, ``strided_`` and ``random_queue_lookups_per_cycle``)
random_bank   each lookup's bank drawn at random, with
              ``FIGURE random_lookups_per_cycle``
one_queue     each client on one queue, with ``FIGURE queue_lookups_per_cycle``
misses        merging at gaps of one to four cycles, full registers, every register of a
              bank busy while hits stream, retries, fills in any order, replays against
              releases, fills with no outstanding miss and with ``fill_page_2m`` set
faults        every fault code and priority, the region's last page, page crossing,
              fills that alias a region page
dereg         deregistration at every cycle offset against a miss, a merge and a fill
registers     every register, error responses, PD writes against traffic
shared_queue  two and three clients on one queue in one cycle
resets        each reset alone and both together, in mid-traffic, at minimum length,
              from a random start state, in each cycle of an AHB-Lite crossing, and an
              access in the first cycle after each reset ends, then releases spread
              over a cycle with the synchronisers' late case swept and drawn at
              random, each followed by an access at that reset's bound
p2m           p2m revision only: fills with ``fill_page_2m`` set, 2 MB hits over both
              ways, replacement among the six entries, deregistration against them and
              its sweep's first and last sets, the checks at a 2 MB boundary and in the
              region's last page, a core reset with entries held, eight lookups parked
              in the thirteenth merge register, traffic over more 2 MB pages than
              a bank holds, and in every bank a rewrite with the six entries full
============  ===========================================================================

In the p2m revision every run carries ``+rev=p2m``, which turns on the
model's 2 MB entries, and the sign-off's twelve runs take the ``p2m`` run in
place of the second random seed. That run gives some keys 4 KB frames that
do not follow the 2 MB frame, so each address shows whether a 2 MB entry
answered.

Two small Murphi models check the bank's protocol before its RTL, and
``make model`` runs them outside CI. The message model has lookups, merge
registers, misses and fills on one tag each, replays, releases and a
deregistration, and a message that a state does not expect is an error. The
pipeline model steps B0 to B5 cycle by cycle with the match vector, the
allocation loop, the retry list, the replay engine, the slot memory and the
release latency, with only the stalls and bypasses given above. Both check
that every parked lookup is referenced once and completes once, that one
miss is sent per page and register, that results are released in order, and
that nothing deadlocks. Each carries seeded faults that make the check fail.
Their sizes, what they leave out and their results stand in the run records.
No model findings had been recorded when this text was written.

Sign-off is the installed ``signoff`` command, configured for each level and
revision. CI runs ``signoff run --only lock,design,bench``, ``signoff run
--early`` on every level and the flow through detailed routing. ``make
signoff`` rebuilds both levels and both revisions from a clean checkout to
GDS and runs the command and the project's own checks (scan shift through
every chain, the four-state reset check, flat timing across the hierarchy,
partition utilization, channel widths, SLVT share, clock skew and insertion,
the p2m bank's macro placements and orientations against the base bank's,
and the floorplan and scan placement rules). Until every level passes, each
miss stands in the pending list with its figure.
