tb-mutants-2: the survivors of the top's functional sign-off at 018591b
========================================================================

The mutants check at the top passed its bars with five survivors in run
so-func, a partial sign-off of the working tree at commit 018591b. The tree
carried uncommitted flow edits that touch neither the RTL nor the bench. Two
survivors came from the first draw of 30 and three from the control draw of
20. We read each one against the RTL and the Ashford-KVF interface. None of
them can be told apart at the ports without demanding an order that the
interface leaves free, or a behaviour that only the RTL defines, so the bench
is unchanged. Three of the five are equivalent to the design. Neither the
design nor the draw was changed.

The check was then run once more as run tb-mutants-2, on the working tree at
commit d8b590f, whose RTL, bench and reference model are those of 018591b::

    signoff run signoff/kvf_top.toml -D rev=base -j 3 --only lock,design,bench,mutants --out <run folder>

Survivors
---------

==================================================  =================================================  ==========================
mutant (number, place, instance)                    why no port test catches it                        evidence
==================================================  =================================================  ==========================
3 ``kvf_miss_half.sv:60`` reset value of            changes only which bank's miss leaves first        reasoning
``grant_above`` 4'b0010, east half                  after a reset, and that order is free
23 ``kvf_clock_gate.sv:9`` SE stuck 0,              visible only in test mode, where the interface     hand copy caught by a
``u_bank1.u_merge.g_reg[8].u_fill_gate``            gives no behaviour at the ports                    check that sign-off refuses
94 ``kvf_bank_merge.sv:235`` count of register 0    equivalent: every read of the count follows an     reasoning, proof
not reset, ``u_bank2``                              allocation, which loads it                         not finished
96 ``kvf_bank.sv:496`` ``rd_replay_q`` stuck 1      equivalent: the term is 0 in every cycle in        proof by induction
in the clear's busy input, ``u_bank0``              which the clear reads it
108 ``kvf_bank_dropoff.sv:96`` ``write_rest[0]``    equivalent: the word goes into an entry that is    proof by induction
inverted in the bypass placement, ``u_bank2``       not read before it is written again
==================================================  =================================================  ==========================

Mutant 3 starts the east half's round robin (banks 2, 3, 6 and 7) with bank 3
marked as above the last grant. When banks 2 and 3 both hold a miss in the
first pick after a core reset, bank 3 goes first, where the design takes
bank 2. From that pick on the state is loaded from the grant, and both follow
the same rule. Tags, keys, pages and fills are the same, and only the order
of misses from different banks changes. The interface says, in section
Misses and fills: "The order of misses from different banks is free." The
round robin is described there, but not where it starts after a reset, so a
test that demanded bank 2 first would fix what the interface leaves open.

Mutant 23 ties the test pin of one merge register's fill clock gate to 0.
With ``test_mode`` at 0 it is the design. The interface (section Clocks,
resets and test) says that in test mode "the clock gates are held enabled",
and it gives no port behaviour for lookups in that mode. In the design every
merge register's key, reference and fill registers then load each cycle, so
a port test would have to expect the corrupted results that only the RTL
defines. ``scan_out`` is 0 in the RTL.

Mutant 94 removes the reset from the count of register 0 in bank 2. The
count is read in three places: through ``room``, which is used only together
with ``open`` (the register is busy), and by the replay engine through
``eng_empty`` and ``eng_ref``, only in its REPLAY phase and only for the
register that it drains. A register becomes busy only by allocation, which
loads the count with 1, and the engine drains only a register whose fill was
taken, which needs it busy. The stale count after a reset is therefore
overwritten before anything reads it, in a reset in mid-traffic too.

Mutant 96 drops the term ``rd_back_q && !rd_replay_q`` (a retry read
granted in the cycle before) from the clear's busy input. The clear reads
that input only in its DRAIN state. The retry list is blocked by
``inv_block`` from the cycle in which the command register is set, and DRAIN
begins in the cycle after, so no retry read is granted in the cycle before
any DRAIN cycle and the term is always 0 there.

Mutant 108 is the mutant of the same name in tb-mutants-1, here in bank 2.
It writes the gather lane's word into entry 0 while the drop-off FIFO is
empty. B0 then reads the landed lookup, not entry 0, and the next
cycle that makes the FIFO non-empty writes entry 0 from a lane. The word is
never read.

Proofs
------

The proofs were run on copies of the RTL that add only observation ports and
the properties, with SymbiYosys and Yices, and each was first seen to fail on
a seeded fault.

===============  ================================================  ============================  ===============================
mutant           what was proved                                   result                        seeded fault
===============  ================================================  ============================  ===============================
108              drop-off FIFO against its mutated copy, from a    k-induction of depth 3        lane 2's word in lane 1's place
                 reset: same outputs, occupancy and lane           passed in 44 s                in the bypass: fails at step 3
                 registers, and the same entries below the
                 occupancy
96               in the bank, ``rd_back_q && !rd_replay_q`` is     k-induction of depth 3        the retry list's ``!blocked``
                 0 in every DRAIN cycle, with the clear and the    passed in under 1 s           removed: fails at step 4
                 retry list kept and every other unit's outputs
                 free
94               register 0 is busy, or drained by the replay      not finished: k-induction     none, as no proof finished
                 engine, only after an allocation since reset,     (three tries of 15 minutes)
                 with invariants on the engine's FIFO of filled    and PDR (20 and 10 minutes)
                 registers
===============  ================================================  ============================  ===============================

The proof of 108 closes the gap that tb-mutants-1 left, where the induction
had not closed in ten minutes. The invariant it needed is that the entries
at and above the occupancy may differ. Mutant 94 rests on the reasoning
above. The induction failed at first on a FIFO count of 63 that cannot be
reached, and the invariants that rule it out (each filled register held
once, and the count equal to the number held) made the step too slow. PDR
did not finish either, without those invariants or with them.

Mutant 23 and the bench
-----------------------

We tried one check for mutant 23. A small checker, bound into every clock
gate cell of the design (432 of them), failed when a gate kept its clock off
for a whole high phase while ``test_mode`` had been 1 through the low phase
before it. The resets run sets ``test_mode`` for 26 cycles around both
resets, which was enough. On a hand copy of the RTL with the gate's test pin
tied to 0 in bank 1, register 8, the resets run failed::

    ERROR cycle 7498: kvf_tb.dut.u_bank1.u_merge.g_reg[8].u_fill_gate.u_icg.u_test_mode_check: clock gate held its clock off in test mode

It failed the same way on sign-off's own mutated netlist of run so-func with
mutant 23 selected, and it passed on the RTL and on that netlist with no
mutant selected. The first start of run tb-mutants-2 with that bench failed
the design check, which allows the bench no way into the design::

    FAIL  design       13 of 14 items passed, 31 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/kvf_tb.sv:459 bind ICGx1_ASAP7_75t_R

That run was stopped after the design check, and the check was taken out
of the bench again. The bench reaches the block only at its ports.

Weaknesses
----------

* The clock gates in test mode are not checked by any bench run. The ports
  do not show them, and the bench may not look inside. A test pin stuck at 0
  on any of the 432 gate cells survives every draw that picks one. Such a
  fault should show in the scan shift through every chain, part of the
  project's own checks in ``make signoff``, because the flops behind a gate
  shift only through it. That check was not run here.
* Any fault that changes only the order of misses from different banks goes
  uncaught, for example in the reset state of either half's round robin or
  of the root's. The interface makes that order free.
* The sign-off's own proof of mutant 96 did not finish in so-func or in
  tb-mutants-2, so the mutant counts as a survivor. In the runs at 88fe27b
  and 0eef1d9 of tb-mutants-1 it was proved equivalent.
* The specification gives ``MERGE_REGS`` = 16 in sections Levels and names
  and Merge registers, and the RTL's default, used by all eight banks, is 18
  (run base-mr18-1). Nothing in the bench depends on the number.

Results
-------

=======================================  ==============  ==============  ====================  =========
run                                      first draw      control draw    survivors             mutants
=======================================  ==============  ==============  ====================  =========
so-func (018591b and flow edits, -j 4)   28 of 30        17 of 20        3, 23, 94, 96, 108    1008 s
tb-mutants-2 (d8b590f, -j 3)             28 of 30        17 of 20        3, 23, 94, 96, 108    1198 s
=======================================  ==============  ==============  ====================  =========

Both runs reached 93.3% in the first draw (bar 85%), with mutant 11 proved
equivalent, and 85% in the control draw (bar 70%). The last column is the
time of the mutants check alone. The summary of tb-mutants-2 reads::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  bench        16 of 16 items passed, 67 s
    PASS  mutants      2 of 2 items passed, 1198 s
    SIGNOFF PARTIAL kvf_top-base (not signed off): 4 passed; not run: coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The bench is unchanged, and its twelve runs took 13 to 15 s together in
Verilator on this machine.
