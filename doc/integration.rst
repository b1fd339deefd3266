=============================
Ashford-KVF integration notes
=============================

Ashford-KVF is delivered as one hard block, ``kvf_top``, a rectangle of
568.704 x 284.352 um in ASAP7. Its eight bank partitions (``kvf_bank``,
133.248 x 130.950 um each) stand inside it in two rows of four. The block
runs ``core_clk`` at 1.2 GHz and ``fabric_clk`` at 800 MHz. Both revisions,
base and p2m, have the same outline, bank placements and pins, so either can
go into the same place on the chip. The p2m revision changes only the banks'
logic, and its top is an ECO of the base's routed top. What the ports do is
specified in Ashford-KVF interface, and the design itself in Ashford-KVF
specification.

Both revisions' banks are signed off, and the tops are not. The top's
detailed route does not close, so every top figure below comes from an
unclosed route, and the top's timing, power and drop will change before it
is signed off. Each figure names the run that made it.

Sign-off state
==============

==========  ========  ==============================================  ===============================
level       revision  state                                           run
==========  ========  ==============================================  ===============================
kvf_bank    base      SIGNOFF PASS, 29 checks pass, 5 not applicable  bank-full-8, commit 1746138
kvf_bank    p2m       SIGNOFF PASS, 30 checks pass, 4 not applicable  bank-full-8, commit 85175f7
kvf_top     base      SIGNOFF OPEN, 23 checks pass, 6 open            top-full-17, commit 2b962a4
kvf_top     p2m       SIGNOFF OPEN, 24 checks pass, 6 open            p2m-top-8, commit 2b962a4
==========  ========  ==============================================  ===============================

The p2m top is the ECO of the base top's routed database, so both tops
share one unclosed route. Their sign-off reads, base first and p2m after:

==============================  ============================  ============================
figure                          base, top-full-17             p2m, p2m-top-8
==============================  ============================  ============================
setup at SS                     -230.7 ps, met at TT          -238.0 ps, met at TT
hold at FF                      -2.9 ps, met at SS and TT     -1.9 ps, met at SS and TT
routing check                   97 items, 71 shorts, no open  101 items, 57 shorts, no
                                net                           open net
LVS                             65 shorts, no open net        55 shorts, no open net
static drop at the M8 landings  4.77% VDD, 4.67% VSS          4.79% VDD, 4.67% VSS
==============================  ============================  ============================

Both layouts are of commit 2b962a4, and both runs of commit 1943cdb. The
top's list of open items (``signoff/pending``) gives each miss with its
figure, and the release notes give each one's cause.

Views
=====

``make handoff`` writes the views of one revision (``REV``, base by default)
into ``build/handoff/LEVEL-REV`` for each level. It lays nothing out again.
It takes each level's routed layout and the output of the level's own
sign-off run, and first checks that every file that run read, layouts and
bank views included, is unchanged in the build. A missing input stops the
target, and it names each one. Both revisions' views were built so
(build log of ``make handoff``, from runs top-full-17 and p2m-top-8 for
the tops, bank-full-8 for the banks).

========================  ==================================================================================
file                      contents
========================  ==================================================================================
LEVEL.gds                 the routed layout with the kit's cells, and in the top each bank's own GDS (the SRAM
                          macros are empty cells, because the kit has no layout for them)
LEVEL.lef                 outline, signal and supply pins, and obstructions
LEVEL_slow.lib            timing view at SS (0.63 V, 100 C), with ``_typical`` at TT (0.70 V, 25 C) and
                          ``_fast`` at FF (0.77 V, 0 C)
LEVEL.v                   the routed netlist, in which the top holds the eight banks as cells of ``kvf_bank``
LEVEL.def, LEVEL.odb      the routed layout, as the DEF that the sign-off read and as the router's own
                          database, which the open tools cannot read
LEVEL_SS.spef             parasitics from the level's sign-off run, with ``_TT`` and ``_FF``, which are the
                          same extraction, since one set of RC rules serves every corner
LEVEL.func.sdc            constraints of the functional mode, with ``.shift.sdc`` for scan shift and
                          ``LEVEL.sdc``, which both read
report.json, report.txt   the sign-off run's report, and its verdict with one line for each check
SHA256SUMS                checksums of the files above
========================  ==================================================================================

Each timing view is written in a session of its own corner, so that it
keeps its own clock-to-output, and from constraints without the port
drivers, which the chip's own timing counts. The top's views read the
parasitics of the top's sign-off run, because the router's extractor refuses
the routed top. The SDC files read the sign-off's helper that finds the port
registers' mean clock arrival (below), so outside this project the chip
needs that helper or must set the reference pins itself.

Outline and layers
==================

The core is the whole die, and the banks stand flush with its west, east and
north edges. The block uses M1 to M7 over its whole area, and its LEF
obstructs them all, so the chip routes over it on M8 and above. The
obstructions reach 27 nm below the south edge, around the first row's VSS
rail, which is centred on that edge (record handoff-1).

Pins
====

The south edge carries the transport engine's buses on M5, west to east in
the groups gather, placement, atomic, miss and fill, on a 0.48 um pitch, so
that each client group faces about one bank column. The north edge carries
AHB-Lite, the clocks, resets and test pins on M7 on a 0.192 um pitch, over
the middle two north banks. Ashford-KVF pin map gives each group, each bus and every pin
with its edge, layer and position. It is generated by a script from the
routed top's DEF (run top-full-11, commit 7a5f9cf). The pins were frozen with
the outline, so they hold in both revisions.

No output depends combinationally on an input. The top's views have no
combinational arc (record handoff-1).

Clocks
======

=============  ==========  ================  =====================================
clock          period      scan shift        domain
=============  ==========  ================  =====================================
core_clk       0.833 ns    10 ns             every port except AHB-Lite
fabric_clk     1.25 ns     10 ns             AHB-Lite, asynchronous to core_clk
=============  ==========  ================  =====================================

The block's own trees run from each clock pin to every register, banks
included. The table gives the mean clock arrival at the port registers,
which the sign-off's clocks check measures and the port budgets count from.
The chip's tree balances the block's clock pins against the timing views,
which give each register's clock path.

============================  ======  ============  ============  ================================
pin                           corner  base          p2m           run
============================  ======  ============  ============  ================================
top ``core_clk``              SS      562.7 ps      561.3 ps      top-full-17, p2m-top-8
top ``core_clk``              FF      348.5 ps      347.6 ps      top-full-17, p2m-top-8
top ``fabric_clk``            SS      63.4 ps       63.4 ps       top-full-17, p2m-top-8
top ``fabric_clk``            FF      36.0 ps       36.0 ps       top-full-17, p2m-top-8
bank ``core_clk``, inside     SS      242.4 ps      233.0 ps      bank-full-7, p2m-full-2
bank ``core_clk``, inside     FF      144.3 ps      137.8 ps      bank-full-7, p2m-full-2
============================  ======  ============  ============  ================================

The p2m bank's clock reaches its registers up to 9.4 ps earlier than the
base's, more than the specification's 5 ps, so the p2m top takes the
difference up with one delay buffer in each bank clock chain (record
p2m-top-1 and the p2m top's run). The port registers of ``core_clk`` at the
top lie within 39.3 ps of their mean at SS in the base and 39.1 ps in p2m,
against a limit of 41.65 ps (5% of the period), and those of a bank within
6.1 ps (runs top-full-17, p2m-top-8 and bank-full-7). The top's figures are from its unclosed route.

Port budgets
============

Every input and output delay counts from the clock's mean arrival at the
block's port registers, which the SDC takes from the register nearest that
mean as a reference pin. For example, at SS an input of a client link must
settle within 375 ps after the clock edge reaches those registers, which is
563.2 ps after it reaches ``core_clk``'s pin. The sign-off times every port
with a BUFx2_ASAP7_75t_R driver and a 5 fF load, and every minimum delay is
0.

=======================================  ==========  ===========================
ports                                    clock       input and output delay
=======================================  ==========  ===========================
``gth_``, ``plc_``, ``atm_``             core_clk    375 ps
``miss_``, ``fill_``                     core_clk    460 ps
``ahb_``                                 fabric_clk  500 ps
``scan_in[31:0]``, ``scan_out[31:0]``    core_clk    375 ps
``scan_in[32]``, ``scan_out[32]``        fabric_clk  375 ps
every port in scan shift                 both        2.0 ns of the 10 ns period
=======================================  ==========  ===========================

The reset pins are bounded to one period of the clock that releases them
(0.833 ns for ``core_rst_n``, 1.25 ns for ``fabric_rst_n``) with no hold
check, since each is released through its own synchroniser. Inside the block
every bank pin has 375 ps in the functional mode and 2.0 ns in scan shift,
which the chip does not see.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low. They are asserted
asynchronously and released through two-flop synchronisers inside the
block, so the chip drives them from its reset controller without
synchronising them to the block's clocks.

==============  ========================================  ======================
reset           minimum low time                          at the nominal periods
==============  ========================================  ======================
core_rst_n      16 core_clk and 8 fabric_clk cycles       13.4 ns
fabric_rst_n    8 fabric_clk and 16 core_clk cycles       13.4 ns
==============  ========================================  ======================

The host-table fetch engine must be reset by the same ``core_rst_n``, and it
must drop its outstanding misses and any host data that comes back for
them, because the 8-bit fill tag cannot tell a late fill from the answer to
a new miss. After ``core_rst_n`` rises the block takes no lookup or fill for
256 to 280 ``core_clk`` cycles while the banks clear their caches. The
AHB-Lite manager drives IDLE while ``fabric_rst_n`` is low and until the
fifth ``fabric_clk`` rising edge after it rises. In test mode the reset pins
bypass the synchronisers that reset the logic. The full rules are in Ashford-KVF interface,
section Resets.

Power
=====

The block's supply pins are its M7 straps, which run south to north over the
whole die in VDD and VSS pairs, 0.544 um wide and 0.416 um apart, every
16.128 um. The pin map gives their centre lines. The chip's M8 VDD and VSS
straps cross the block west to east in ten pairs, 27.4 um apart with the
first 13.7 um above the south edge, with a via stack at every crossing of
two straps of one net, 350 landing points on each net. The block's drop
shares count from those points, and the specification derives their pitch
(Ashford-KVF specification, section Power).

The 3% static drop is shared between the levels. The chip's grid above M8 is
outside these figures.

===========================  =====  ========  ====================================  ==========================
level                        share  at 0.7 V  measured                              run
===========================  =====  ========  ====================================  ==========================
top, M8 landings to the      2.0%   14.0 mV   base 4.77% VDD, 4.67% VSS; p2m        top-full-17 and p2m-top-8,
banks' M6 pins                                4.79% VDD, 4.67% VSS (not met)        commit 2b962a4
bank, M6 pins to the cells   1.0%   7.0 mV    0.929% on the worse net, fed at the   bank-full-7, commit b0062be
                                              192 points of each net where the
                                              top's M7 straps cross the bank's M6
===========================  =====  ========  ====================================  ==========================

The top's drop is open. Its sign-off feeds each net at the 350 landing
points above. The eight banks' M6 pins alone read 2.4 to 2.6%, through the
M7 straps and their V6 cuts, and the worst cells are repair buffers on the
row channel's rows east of the middle column channel, which reach the
straps only over M1 rails of about 70 ohm for each um. The layout's rail
stage moves the cells that loaded two such rails most to rows nearby
(record top-full-16). A grid of M2 rails and column ties in the channels met
the share when fed over the whole straps but raised the routing overflow
and was not adopted (record top-ir-1).

The power on the sustained workload, at TT and 0.7 V:

==================================  ======================================  ==========================
what                                power                                   run
==================================  ======================================  ==========================
one bank, base                      63.4 mW, of which the sign-off counts   bank-full-7
                                    48.8 mW in its seven SRAM macros
one bank, p2m                       63.9 mW                                 p2m-full-2
the whole block, base               554.6 mW, about 0.79 A at 0.7 V         top-full-17
the whole block, p2m                558.4 mW                                p2m-top-8
==================================  ======================================  ==========================

Test
====

The block has 33 scan chains on ``scan_in[32:0]`` and ``scan_out[32:0]``.
Core chain ``4*b + c`` runs through bank ``b``'s chain ``c`` and a segment
of the top's own core-domain flops, and chain 32 holds the fabric-domain
flops. They shift at 100 MHz with ``scan_en`` and ``test_mode`` high.
``test_mode`` also holds the clock gates enabled and takes the reset pins
past the synchronisers that reset the logic. All 33 chains shift through the top's final
netlist with the banks' final netlists, 86 to 3,195 flops long in the base
and 86 to 3,344 in p2m, in 3,259 and 3,408 shift clocks (runs top-full-17
and p2m-top-8). A bank's four chains are 2,827 or 2,828
flops long in the base and 2,976 or 2,977 in p2m (runs bank-full-7 and
p2m-full-2).

Where the views are estimates
=============================

The kit's SRAM macros have typical timing only. The bank's constraints
derate them by 10% both ways, so every path through a macro is an estimate
at SS and FF, in the bank's views and in the top's, and so are the bank's
setup and hold figures.

The top's views describe its unclosed route, and carry its misses (record
handoff-1 gives their minimum periods on the layout of top-full-9). The
views leave out the path exceptions with ``-through`` or ``-to``, which in
the top bound the clock crossings, so a crossing path in the views can be
tighter than the constraints make it.
