=====================
Ashford-KVF interface
=====================

Ashford-KVF (``kvf_top``) validates memory keys for the NIC's transport
engine. Three clients, the gather, placement and atomic paths, send lookups
that carry a key, a virtual address, a length, an access type and one of 32
ordering queues. Each lookup gets back a 48-bit physical address or a fault,
and the results of one queue come back in the order the lookups were
admitted. Lookups that miss the block's caches go to the host-table fetch
engine on the miss channel, and its answers come back on the fill channel.
Software reaches a small register file over AHB-Lite. Every port except the
AHB-Lite group is sampled and driven on the rising edge of ``core_clk``. The
ports of the bank partition ``kvf_bank`` are given at the end, because it is
hardened on its own.

Ports
=====

Clocks, resets and test
-----------------------

==============  =====  =====  =====  =================================================================
name            width  dir    clock  meaning
==============  =====  =====  =====  =================================================================
core_clk        1      in            Core clock, 1.2 GHz (0.833 ns)
fabric_clk      1      in            AHB-Lite clock, 800 MHz (1.25 ns), asynchronous to core_clk
core_rst_n      1      in     async  Core domain reset, active low
fabric_rst_n    1      in     async  Fabric domain (AHB-Lite bridge) reset, active low
scan_en         1      in            Scan shift enable, 0 in functional mode
test_mode       1      in            Test mode, 0 in functional mode
scan_in         33     in            Scan chain inputs
scan_out        33     out           Scan chain outputs
==============  =====  =====  =====  =================================================================

``fabric_clk`` may stop while no AHB-Lite access is in flight.

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift mode
both are 1 and both clocks run at 10 ns. In test mode the reset pins bypass
the synchronisers that reset the logic (section Resets), and the clock gates
are held enabled. Core chain
``4*b + c`` runs through bank ``b``'s chain ``c`` and then a segment of the
top's own core-domain flops, and chain 32 holds the top's fabric-domain
flops. The chains are stitched in the layout, so ``scan_out`` is 0 in
RTL simulation.

Scan capture needs every flop behind a clock gate to load at each edge,
which is why test mode holds the gates enabled. The ports show this in the
fills. In functional mode each merge register keeps its own fill, but in
test mode it goes on copying the fill pins after its fill has been taken.
Take a lookup that waits on its miss when test mode begins and is the last
lookup its bank has taken. If the fetch engine keeps ``fill_valid`` low
after the fill's transfer and holds another ``fill_frame``, and the other
fill pins as transferred, from then until the response, the lookup completes with that frame. No other result of a
lookup or a fill in test mode is defined.

Client links
------------

Each client has one link with the prefix ``gth_`` (gather), ``plc_``
(placement) or ``atm_`` (atomic). The table writes the prefix as ``X_``.

================  =====  =====  ========  ===========================================================
name              width  dir    clock     meaning
================  =====  =====  ========  ===========================================================
X_req_valid       1      in     core_clk  A lookup is offered
X_req_ready       1      out    core_clk  The block takes the offered lookup
X_req_key         32     in     core_clk  Memory key (see `Key format`_)
X_req_va          64     in     core_clk  Virtual address of the first byte
X_req_len         32     in     core_clk  Length in bytes, 0 is taken as 1
X_req_access      3      in     core_clk  Access type (see `Access types`_)
X_req_queue       5      in     core_clk  Ordering queue, 0 to 31
X_req_tag         8      in     core_clk  Client's own tag, returned with the response
X_rsp_valid       1      out    core_clk  A response is offered
X_rsp_ready       1      in     core_clk  The client takes the offered response
X_rsp_queue       5      out    core_clk  Queue of the lookup
X_rsp_tag         8      out    core_clk  Tag of the lookup
X_rsp_fault       4      out    core_clk  Fault code, 0 for none (see `Faults`_)
X_rsp_pa          48     out    core_clk  Physical address, 0 when the lookup faulted
================  =====  =====  ========  ===========================================================

Misses and fills
----------------

==============  =====  =====  ========  =============================================================
name            width  dir    clock     meaning
==============  =====  =====  ========  =============================================================
miss_valid      1      out    core_clk  A miss is offered
miss_ready      1      in     core_clk  The fetch engine takes the miss
miss_tag        8      out    core_clk  {bank[2:0], merge register[4:0]}
miss_key        32     out    core_clk  {6'b0, index[17:3], bank[2:0], variant}
miss_page       52     out    core_clk  Missed 4 KB page, VA[63:12]
fill_valid      1      in     core_clk  A fill is offered
fill_ready      1      out    core_clk  The block takes the fill
fill_tag        8      in     core_clk  miss_tag of the miss that this fill answers
fill_status     2      in     core_clk  0 OK, 1 KEY_INVALID, 2 PAGE_ABSENT, 3 HOST_ERROR
fill_context    128    in     core_clk  Key context (see `Key context format`_)
fill_frame      36     in     core_clk  4 KB frame of the missed page, PA[47:12]
fill_page_2m    1      in     core_clk  Reserved in the base revision, ignored
==============  =====  =====  ========  =============================================================

AHB-Lite
--------

==============  =====  =====  ==========  ===========================================================
name            width  dir    clock       meaning
==============  =====  =====  ==========  ===========================================================
ahb_hsel        1      in     fabric_clk  Slave select
ahb_haddr       12     in     fabric_clk  Byte address
ahb_htrans      2      in     fabric_clk  Transfer type
ahb_hwrite      1      in     fabric_clk  Write when 1
ahb_hsize       3      in     fabric_clk  Transfer size, only 2 (32 bits) is legal
ahb_hburst      3      in     fabric_clk  Ignored
ahb_hprot       4      in     fabric_clk  Ignored
ahb_hwdata      32     in     fabric_clk  Write data
ahb_hready      1      in     fabric_clk  Previous transfer complete on the bus
ahb_hreadyout   1      out    fabric_clk  This slave's transfer complete
ahb_hresp       1      out    fabric_clk  0 OKAY, 1 ERROR
ahb_hrdata      32     out    fabric_clk  Read data
==============  =====  =====  ==========  ===========================================================

Handshakes
----------

The client request and response channels, the miss channel and the fill
channel all use the same valid and ready rules. A transfer takes place on a
rising edge of ``core_clk`` at which valid and ready are both high. Once the
sender raises valid, it keeps valid high and the payload unchanged until the
transfer takes place. The receiver may raise and lower ready at any time. The
block follows these rules on its own outputs, and the only exception is a
core reset, which drops every valid that the block drives.

No output of the block depends combinationally on an input.
``X_req_ready`` in particular is driven from a register (a two-entry skid
buffer at the pins), so it never waits for ``X_req_valid``, and the block
never waits for ``X_rsp_ready`` before raising ``X_rsp_valid``.

Lookups
=======

Key format
----------

A key is a 24-bit index in ``key[31:8]`` and an 8-bit variant in
``key[7:0]``. The index picks the bank, the context set and the context tag.

==========  ==============  ==================================================
key bits    index bits      use
==========  ==============  ==================================================
[31:26]     [23:18]         must be 0, or the lookup faults with KEY_INVALID
[25:19]     [17:11]         context tag
[18:11]     [10:3]          context set in the bank
[10:8]      [2:0]           bank
[7:0]                       variant
==========  ==============  ==================================================

The key id in the bank is ``index[17:3]`` (15 bits), so the block serves
256 K keys. For example key ``0x0012_3456`` has index ``0x001234``, bank 4,
context set ``0x46``, context tag ``0x02``, key id ``0x0246`` and variant
``0x56``.

Access types
------------

====  ==============  ====================================================
code  access          right needed (context rights bit)
====  ==============  ====================================================
0     local read      none, always allowed
1     local write     rights[0]
2     remote read     rights[1]
3     remote write    rights[2]
4     remote atomic   rights[3]
5-7   (reserved)      none is enough, the lookup faults with ACCESS
====  ==============  ====================================================

Key context format
------------------

The fetch engine delivers a key's context on ``fill_context`` in this
format, and the block caches it as delivered.

==========  ==================  ==========================================
bits        field               meaning
==========  ==================  ==========================================
[63:0]      base                first virtual address of the region
[95:64]     length              length of the region in bytes
[107:96]    protection domain   must equal the queue's PD register
[111:108]   rights              bit 108 local write, 109 remote read,
                                110 remote write, 111 remote atomic
[119:112]   variant             must equal the key's variant
[126:120]   tag                 must equal index[17:11]
[127]       valid               the key is registered
==========  ==================  ==========================================

Checks
------

Write ``len' = (len == 0) ? 1 : len`` and

``rpage = (va[32:12] - base[32:12]) mod 2^21``

for the region page of the lookup. Within the bounds, bit 20 of ``rpage``
is set only in the last page of a region that spans 2^20 + 1 pages, as a
4 GB region does when its base is not page aligned.

The bank that ``index[2:0]`` names looks the key up in its context cache.
When the cached context is valid and its tag is ``index[17:11]``, the lookup
is checked against it (variant, domain, access, bounds, crossing, region).
Any failure returns the fault at once, and no miss is sent. When every check
passes and the translation cache holds the lookup's page, the lookup hits and
returns ``pa = {frame[35:0], va[11:0]}``. Otherwise the lookup misses: its
context is not cached (a context miss), or the checks passed and the page is
not cached (a translation miss). A lookup with ``index[23:18]`` set faults at
once and never misses.

A lookup that missed takes its result from the fill that answers its miss.
It is checked exactly as a hit would be, against the context in the fill
(``fill_context``), and its address is ``{fill_frame, va[11:0]}``.

Faults
------

When several faults apply, the lowest code is returned. ``X_rsp_pa`` is 0
for every faulted lookup.

====  ===========  =================================================================================
code  name         the lookup faults when
====  ===========  =================================================================================
0     none         no fault applies
1     KEY_INVALID  index[23:18] is not 0, or the fill's status is KEY_INVALID, or the fill's context
                   has valid = 0 or a tag other than index[17:11], or the lookup's merge register was
                   cancelled by a deregistration
2     VARIANT      key[7:0] differs from the context's variant
3     DOMAIN       the PD register of the lookup's queue differs from the context's protection domain
4     ACCESS       the access type is 5, 6 or 7, or the context's right for the access type is 0
5     BOUNDS       not (va >= base and va + len' <= base + length), the sums taken on 65 bits
6     CROSSING     va[11:0] + len' > 4096, so the bytes do not fit in one 4 KB page
7     REGION       rpage[20] is 1
8     PAGE_ABSENT  the fill's status is PAGE_ABSENT
9     HOST_ERROR   the fill's status is HOST_ERROR
====  ===========  =================================================================================

A cached context with valid = 0 or another tag is a context miss, not a
fault. Clients split their accesses at 4 KB boundaries, because a lookup
that crosses one faults with CROSSING.

As an example, take a context with base ``0x0000_0000_1000_0800`` and
length ``0xFFFF_FFFF``. A lookup at ``va = 0x0000_0001_1000_0000`` with
length 8 passes the bounds and crossing checks, but its region page is
``0x110000 - 0x010000 = 0x100000``, so it faults with REGION. The same
lookup with length 0x800 also ends past the region and faults with BOUNDS
instead, because BOUNDS has the lower code.

Results
-------

The result of a lookup depends only on the lookup, the PD register of its
queue and the fetch engine's answer for its key and page, never on what the
caches hold. This holds as long as the fetch engine answers one index,
whatever the variant, with one context, and one index and page with one
status and frame, until the key is deregistered. A testbench can therefore predict every result from the host
table alone. The fetch engine should send the key's context with every status
other than KEY_INVALID, because the lookups that wait on the fill are checked
against it.

====================  ======================================================
field                 value
====================  ======================================================
X_rsp_queue           X_req_queue of the lookup
X_rsp_tag             X_req_tag of the lookup
X_rsp_fault           fault code, 0 for none
X_rsp_pa              {frame[35:0], va[11:0]} without fault, 0 with a fault
====================  ======================================================

Order and flow control
----------------------

Each queue has a window of eight lookups. A lookup is admitted to its queue
when the queue sequencer gives it the queue's next sequence number, and its
window entry is held until the block releases its result. Each client's
lookups are admitted in the order the client sent them. Between clients that
share a queue, the order is the one in which the lookups reach the
sequencer, and lookups that reach it in one cycle are ordered gather,
placement, atomic. With empty skid buffers, and room in the queue's window
and in the banks' input FIFOs, a lookup reaches the sequencer in the cycle
after its transfer. So lookups sent on one queue in one cycle are admitted
gather, placement, atomic, and one sent in a later cycle is admitted after
them. When a lookup is held in its skid buffer, its order against other
clients' lookups of the same queue is free, and the responses show the
order that was taken.

The results of one queue are released in admission order, and each response
goes out on the link of the client that sent the lookup. On one link the
responses of one queue therefore appear in admission order. While every
client takes its responses at once (``X_rsp_ready`` held high), a response of
one queue never appears in an earlier cycle than that of a lookup admitted
before it, on any link. Responses of different queues interleave in any
order.

A client's oldest lookup waits while its queue's window is full or its
bank's input FIFO has no room. Its later lookups then wait behind it, the
client's skid buffer fills and ``X_req_ready`` falls, even for lookups of
other queues. A client that holds ``X_rsp_ready`` low stops the release of
its own results, and so in time the queues whose oldest lookup is its own.
No response is ever dropped for lack of ``X_rsp_ready``.

Misses and fills
================

Each miss names a merge register of one bank. A bank allocates a register
for a key and page when a lookup misses and no register already waiting for
that key and page has room, and it sends exactly one miss for each
allocation. When no register is free, the lookup waits in its slot on the
bank's retry list and re-enters as soon as one is. ``miss_tag`` is
``{bank, register}``, ``miss_key`` is the lookup's key (its ``index[23:18]``
is always 0) and ``miss_page`` is ``va[63:12]``. The order of misses from
different banks is free. The top takes them round robin in two levels: each
group of banks (0, 1, 4, 5 and 2, 3, 6, 7) takes its banks' misses in turn
into a register, and the miss channel takes the two groups' registers in
turn.

The fetch engine returns exactly one fill for each miss, in any order and
after any delay, with the miss's tag on ``fill_tag``. ``fill_status`` gives
the host table's answer for the key and page.

======  ===========  ========================================================
status  name         meaning
======  ===========  ========================================================
0       OK           the context and the page's frame are valid
1       KEY_INVALID  the key is not registered
2       PAGE_ABSENT  the context is valid, the page has no frame
3       HOST_ERROR   the host table could not be read
======  ===========  ========================================================

A fill writes the caches as follows, and a fill for a register that a
deregistration cancelled writes nothing.

* The context is written when the status is OK or PAGE_ABSENT and the
  context is valid with tag ``index[17:11]``.
* The translation is written when the status is OK, the context is valid
  with that tag, ``rpage[20]`` of the missed page is clear, and the missed
  page ``[page*4096, page*4096 + 4096)`` overlaps the region
  ``[base, base + length)``, compared on full 64-bit addresses.

Every lookup that waits on the register then gets its result from the fill,
as given in `Checks`_ and `Faults`_.

Outside a core reset and the cache clear that follows it (see
`Core reset`_), a fill is taken without waiting for any other port
(``miss_ready``, ``X_rsp_ready`` or the AHB-Lite bus), because each merge
register keeps its own fill. ``fill_ready`` is low for at most three cycles
in a row while a fill is offered. The fetch engine may hold ``miss_ready`` low for
any time, and lookups that hit keep flowing meanwhile.

A fill whose tag has no outstanding miss is taken and ignored. A miss is
outstanding from its transfer on the miss channel until its fill is taken.

In the base revision ``fill_page_2m`` is ignored and every fill is treated
as a 4 KB one. ``fill_frame`` is the 4 KB frame of the missed page in both
revisions.

Registers
=========

AHB-Lite transfers
------------------

The bridge is a plain AHB-Lite slave for aligned 32-bit words. An address
phase is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY and have
no effect. ``ahb_hburst`` and ``ahb_hprot`` are ignored.

Every access crosses to the core domain, so its data phase has wait states
(``ahb_hreadyout`` low). At the nominal clock periods an access completes
within 16 ``fabric_clk`` cycles of its address phase, counting any wait for
the previous access's crossing to finish. Outside its own data phases the
bridge drives ``ahb_hreadyout`` high and ``ahb_hresp`` low. A read's data is taken in the core domain at some cycle
during the access.

These accesses get the two-cycle ERROR response (``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high) and have no effect:

* ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` other than 0,
* an address that no register occupies,
* a write to a read-only register,
* a write to DEREG while STATUS.DEREG_BUSY is 1,
* any access while the core domain is in reset (see `Resets`_).

Register map
------------

===========  ===========  ====  ============  ====================================================
offset       name         type  reset         contents
===========  ===========  ====  ============  ====================================================
0x000        ID           RO    0x4B56_4601   block identifier
0x004        STATUS       RO    0             bit 0 READY, bit 1 DEREG_BUSY, other bits 0
0x008        DEREG        RW    0             key to deregister, reads the last key written
0x010        OK_COUNT     RO    0             responses sent with fault 0
0x014        FAULT_COUNT  RO    0             responses sent with a fault
0x018        MISS_COUNT   RO    0             transfers on the miss channel
0x01C        FILL_COUNT   RO    0             transfers on the fill channel
0x100+4*q    PD[q]        RW    0             bits [11:0] protection domain of queue q (0 to 31),
                                              other bits read 0 and are ignored on write
===========  ===========  ====  ============  ====================================================

Every other offset is unmapped. STATUS.READY is 1 once every bank has
finished the cache clear after a core reset. STATUS.DEREG_BUSY is 1 from the
completion of an accepted DEREG write until that deregistration is complete.
The four counters are 32 bits wide and wrap. They count a transfer on the
rising edge at which it takes place. A read counts every transfer before its
address phase, none after its data phase, and any in between may or may not
be counted. A core reset clears every register but ID, and a fabric reset
clears none.

Protection domains
------------------

Each queue's protection domain sits in PD[q], and every lookup of queue q is
checked against it (fault DOMAIN). A PD write reaches every bank's own copy
in one cycle. Lookups accepted on their client link after the write's data
phase completes are checked against the new value. A lookup of queue q
accepted before it, including one that waits on a miss or a retry, may be
checked against either value. Software changes a queue's domain only while
the queue is idle.

Deregistration
--------------

Software deregisters key K by marking it invalid in the host table and then
writing K to DEREG. The command goes to bank ``index[2:0]`` and takes every
variant of the index (``key[7:0]`` is ignored). When ``index[23:18]`` of K is
not 0 nothing is sent and the command completes at once. Otherwise the bank

1. cancels every merge register that holds key id ``index[17:3]``,
2. clears the context entry at set ``index[10:3]``,
3. clears every translation of that key id in both ways,

and admits no lookup meanwhile. STATUS.DEREG_BUSY then falls.

Lookups of K accepted after a STATUS read has returned DEREG_BUSY = 0
following the command find nothing cached, miss, and take the fetch engine's
answer, which is KEY_INVALID. Lookups of K accepted before then get either
the result of the old registration or the fault KEY_INVALID, each lookup on
its own, while K stays unregistered. A lookup that misses takes the fetch
engine's answer to its own miss or to the miss it merged with, so if K is
registered again while lookups of it are in flight, they and later lookups
of the same key and page may get the result of either registration until
they have completed. An index registered again under a new variant keeps
them apart: lookups of the old key then get the old result, KEY_INVALID or
VARIANT.

A cancelled register matches no later lookup and keeps its tag until its
fill returns. A register cancelled before its miss went out still sends the
miss. Its fill writes no cache, each lookup that waits on it completes once
with KEY_INVALID, and the register then frees.

A DEREG write during the cache clear is accepted, and DEREG_BUSY falls once
the command has completed, which may be before or after READY rises.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchroniser in its own
domain, which releases the logic after two rising edges of its clock. In
test mode the pins bypass the synchronisers that reset the logic, and the
ready outputs keep their own.

===============  =======================================  ===========================
reset            minimum low time                         at the nominal periods
===============  =======================================  ===========================
core_rst_n       16 core_clk and 8 fabric_clk cycles      13.4 ns
fabric_rst_n     8 fabric_clk and 16 core_clk cycles      13.4 ns
===============  =======================================  ===========================

A core reset must last long enough for the bridge's fabric half to see it
through its synchroniser and drop a request in flight, and a fabric reset
long enough for the core half to see that request fall and drop its
acknowledge. Both resets may be asserted together, in any order and at any
time.

No port takes a transfer while the logic behind it is in reset. The ready
outputs stay low through a core reset and the cache clear after it, the
bridge answers ERROR while the core domain is in reset, and the manager
keeps the bus idle while the bridge itself is in reset, as described
below.

Core reset
----------

A core reset resets the banks, the queue sequencer, the release logic, the
register file and the core half of the bridge. ``X_req_ready`` and
``fill_ready`` are low from the fall of ``core_rst_n``, and ``X_rsp_valid``
and ``miss_valid`` are low at the third rising edge of ``core_clk`` after it
and later. All four stay low through the reset. Every lookup in the block
is dropped, and no response is sent for it, even one that was offered on
``X_rsp_valid`` and not yet taken. Misses waiting in the block are dropped,
and fills taken before the reset are lost.

After ``core_rst_n`` rises, each bank clears all 256 context entries and
both translation ways (256 cycles). ``X_req_ready`` and ``fill_ready`` stay
low until every bank has finished, and STATUS.READY rises at the same time.
``X_req_ready`` rises no earlier than 256 and no later than 280 ``core_clk``
cycles after ``core_rst_n`` rises (213 ns to 233 ns). The first lookups
after the clear miss.

The fetch engine must be reset by the same ``core_rst_n``, and it drops its
outstanding misses and any late host data. The 8-bit fill tag cannot tell a
fill for a miss sent before the reset from one for a new miss with the same
tag, so a late fill would be taken as the answer to the new miss.

An AHB-Lite access whose address phase comes at least four ``fabric_clk``
cycles after ``core_rst_n`` falls, and before ``core_rst_n`` rises, gets the
ERROR response. An access in flight when ``core_rst_n`` falls ends with OKAY
or ERROR within 16 ``fabric_clk`` cycles, and a write in it is lost with the
rest of the register file. An access whose address phase comes eight or more
``fabric_clk`` cycles after ``core_rst_n`` rises is served normally, and one
in between may get either response.

Fabric reset
------------

A fabric reset resets only the fabric half of the AHB-Lite bridge. Lookups,
misses, fills and a deregistration in progress go on unaffected. From the
fall of ``fabric_rst_n`` until the bridge leaves reset, ``ahb_hreadyout`` is
high and ``ahb_hresp`` is low. An
access in flight when ``fabric_rst_n`` falls is abandoned, and a write in it
may or may not take effect. As AHB-Lite requires, the manager drives IDLE
while ``fabric_rst_n`` is low, and it must go on doing so until the fifth
rising edge of ``fabric_clk`` after ``fabric_rst_n`` rises: the synchroniser
takes two edges and the bridge's copy of the reset one more, and the
synchroniser may need one edge more when the pin rises close to an edge. An
address phase at that edge or later is taken. If the core half has not yet
dropped its acknowledge for the abandoned access, the first access waits for
it with ``ahb_hreadyout`` low, within its 16 cycles.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one key, page,
queue or resource. Where it says the order is free, every outcome listed is
correct and a testbench must accept each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Lookups of one key and page in one bank that miss
     - They merge into one register, and exactly one miss is sent for them
       while the register waits or replays and holds fewer than eight
       lookups. A ninth allocates a second register and sends a second miss
       for the same key and page. After the register frees, a later lookup
       that misses again (after PAGE_ABSENT, or an entry the cache could not
       keep) sends a new miss. For example 20 lookups of one cold page,
       admitted before any fill returns, send exactly three misses.
   * - Lookups of one key and page that miss while every merge register of
       the bank is busy
     - They wait in their slots on the bank's retry list and re-enter, oldest
       first, whenever a register is free. They then merge as above, so the
       miss count is the same as if a register had been free.
   * - Lookups of one key, or of one context or translation set, with other
       pages or keys
     - Each key and page gets its own register and miss. A cached entry
       stays until a later fill writes its set, a deregistration clears it or
       a core reset. Which entries stay when fills compete for a set is free
       and never changes a result.
   * - A lookup of a key and page whose fill is being written
     - It either hits the newly written entries or waits on the register and
       takes the fill. The result is the same.
   * - Two or three clients on one queue in one cycle
     - Admitted in the order gather, placement, atomic, released in that
       order, each response on its own client's link.
   * - Deregistration of K against a miss of K that is outstanding or not yet
       sent
     - The register is cancelled. Its miss is still sent, its fill writes no
       cache, and each waiting lookup completes once with KEY_INVALID.
   * - Deregistration of K against a lookup merging into a register of K
     - The lookup merges before the cancel and gets KEY_INVALID, or comes
       after it and allocates a new register whose miss the fetch engine
       answers with KEY_INVALID. The order is free.
   * - Deregistration of K against a fill for K
     - If the register is cancelled before the fill's cache writes, the fill
       writes nothing and the lookups not yet replayed get KEY_INVALID. If
       the writes came first, the command clears them afterwards. A lookup
       replayed before the cancel gets the old result. The order is free.
   * - A DEREG write while DEREG_BUSY is 1
     - ERROR response, the write has no effect.
   * - A PD write against lookups of that queue in flight
     - Lookups accepted before the write completes are checked against the
       old or the new domain, free. Later ones against the new domain.
   * - An AHB-Lite access while the core domain is in reset
     - ERROR response, no effect (see `Core reset`_ for the cycles around
       the reset edges).
   * - A fill whose tag has no outstanding miss
     - Taken and ignored. It writes no cache, completes no lookup and counts
       in FILL_COUNT.
   * - A fill with ``fill_page_2m`` set in the base revision
     - Treated as a 4 KB fill of ``fill_frame``.
   * - A core reset with misses outstanding
     - The fetch engine is reset with the block and drops them. No fill may
       be offered for them after the reset.
   * - A release and a replay on one bank's slot memory
     - Not visible at the ports. Results keep the order rules above.
   * - One client's lookups of several queues, one of them with a full
       window
     - The client's later lookups wait behind the blocked one, whatever
       their queue.

The bank partition
==================

Each of the eight banks ``u_bank0`` to ``u_bank7`` is a hardened block with
the ports below. All are on ``core_clk``. The top's assignment bus drives
the three ``req_`` lanes of every bank, the queue sequencer reads
``req_credit``, the completion collector reads ``done_``, the release scheduler
drives ``rel_`` and reads ``res_``, and the top drives ``inv_`` and ``cfg_``
and reads ``stat_``.

=================  =====  =====  ===========================================================
name               width  dir    meaning
=================  =====  =====  ===========================================================
core_clk           1      in     Core clock
core_rst_n         1      in     Synchronous reset, active low, from the top's synchronised
                                 core reset, registered once more in the bank
scan_en            1      in     Scan shift enable
test_mode          1      in     Test mode
scan_in            4      in     Scan chain inputs
scan_out           4      out    Scan chain outputs, 0 in RTL
req_valid          3      in     Lane c (0 gather, 1 placement, 2 atomic) carries a lookup
                                 for this bank
req_slot           3x8    in     Each lane's {queue[4:0], seq[2:0]}
req_key            3x29   in     Each lane's {index[23:3], variant}
req_va             3x64   in     Each lane's virtual address
req_len            3x32   in     Each lane's length
req_access         3x3    in     Each lane's access type
req_credit         1      out    One drop-off FIFO entry has been freed
done_valid         1      out    A slot's result is complete
done_slot          8      out    That slot
rel_valid          1      in     Release of a slot
rel_slot           8      in     That slot
res_valid          1      out    The released slot's result
res_fault          4      out    Its fault code
res_pa             48     out    Its physical address
miss_valid         1      out    A miss is offered
miss_ready         1      in     The top's miss arbiter takes it
miss_reg           5      out    Merge register
miss_key           23     out    {index[17:3], variant}
miss_page          52     out    VA[63:12]
fill_valid         1      in     A fill is offered
fill_ready         1      out    The bank takes it
fill_reg           5      in     Merge register the fill answers
fill_status        2      in     As on the top's fill channel
fill_context       128    in     As on the top's fill channel
fill_frame         36     in     As on the top's fill channel
fill_page_2m       1      in     As on the top's fill channel
inv_valid          1      in     Start a deregistration
inv_key            15     in     Key id, index[17:3]
cfg_valid          1      in     Write the bank's PD table
cfg_queue          5      in     Queue
cfg_pd             12     in     Protection domain
stat_ready         1      out    The cache clear after reset has finished
stat_inv_busy      1      out    A deregistration is in progress
stat_replay_wait   1      out    A replay has waited 16 cycles for the slot memory
=================  =====  =====  ===========================================================

``miss_`` and ``fill_`` follow the valid and ready rules of
`Handshakes`_. ``req_credit``, ``done_valid``, ``res_valid`` and the
``stat_`` outputs come from registers. The bank has 788 ports.

The request lanes have no ready. The bank takes each lane's lookup in the
cycle in which its valid is high, into a lane register at its edge, and
from there into B0 or its four-entry drop-off FIFO. Lookups of one cycle
enter B0 in lane order, gather first, and B0 takes one a cycle. The top holds four credits for each bank,
spends one for each lookup it sends and gets one back for each cycle in
which ``req_credit`` is high, so it never sends a lookup that the FIFO
cannot store. After a core reset the FIFO is empty and the top holds all
four credits.

The bank's timing is fixed by these rules, with a lookup admitted to B0 at
the edge that ends cycle n. A lookup sent in cycle n-1 into an empty FIFO
is admitted at the end of cycle n unless B0 pauses.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - rule
   * - Credit
     - A lookup admitted to B0 at the end of cycle n gives ``req_credit``
       high in cycle n+1. The top registers it once more, so a lookup sent
       in cycle s frees its credit for a lookup sent in cycle s+4 at the
       earliest, and four entries keep one bank at one lookup a cycle.
   * - Hit or immediate fault
     - The lookup passes B0 to B5 in cycles n+1 to n+6 without stalling.
       ``done_valid`` names its slot in cycle n+5, and the result is in the
       slot memory at the end of cycle n+6.
   * - Done
     - At most one ``done_valid`` a cycle, and exactly one for each admitted
       lookup, once its result is decided (a hit or fault in B3, or a replay
       after its fill, retried lookups included). A slot's result is in the
       slot memory by the end of the cycle after its ``done_valid``.
   * - Release
     - With ``done_valid`` for a slot in cycle d, the top raises
       ``rel_valid`` for it once, in cycle d+4 or later. At most one release
       reaches a bank in a cycle, and the bank takes every release.
   * - Result
     - ``rel_valid`` high in cycle m gives ``res_valid`` high with
       ``res_fault`` and ``res_pa`` in cycle m+3 (RES_LATENCY = 3), in every
       bank.
   * - Replay wait
     - If ``stat_replay_wait`` rises in cycle m and is low again from cycle
       f, ``rel_valid`` is low from cycle m+4 to cycle f+3. The bank keeps the
       flag high until its replay has read the slot memory.
   * - Deregistration
     - The top raises ``inv_valid`` for one cycle, only while
       ``stat_ready`` is high and ``stat_inv_busy`` is low.
       ``stat_inv_busy`` rises in the next cycle and falls once steps 1 to 3
       of `Deregistration`_ are done.
   * - PD table
     - ``cfg_valid`` writes entry ``cfg_queue`` of the bank's 32-entry table
       (reset 0). Lookups whose check stage comes after the write use the
       new value.
   * - Reset
     - ``req_credit``, ``fill_ready``, ``done_valid``, ``res_valid``,
       ``miss_valid`` and the ``stat_`` outputs are low from the second
       cycle after ``core_rst_n`` falls for as long as it stays low, and
       the drop-off FIFO is emptied. ``stat_ready`` rises 256 to 264
       cycles after ``core_rst_n`` rises, and B0 admits nothing and
       ``fill_ready`` stays low until then. The top sends no lookup until
       ``stat_ready`` is high.

The p2m revision
================

The p2m revision adds six 2 MB entries to each bank. When a fill has
``fill_page_2m`` set, the bank also keeps a 2 MB translation whose frame is
``fill_frame[35:9]``, and a later lookup of that key in the same 2 MB page
hits it with ``pa = {fill_frame[35:9], va[20:0]}``. With a host table in
which the 4 KB frames of a 2 MB page follow its 2 MB frame, every result is
the same as in the base revision, and only the number of misses falls.
Apart from this, every port, register and rule above holds in both
revisions.
