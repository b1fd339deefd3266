tb-mutants-3: the p2m top's survivors 94 and 96
================================================

The p2m top's mutants check in run p2m-top-2 left two survivors that the
base draw never had, both in the p2m banks:

==================================================  ===============================================
mutant                                              change
==================================================  ===============================================
94 ``kvf_bank_merge.sv:237``, ``u_bank2``           ``rst_n`` stuck at 1 as the condition of
                                                    ``count_q <= '0``, so merge register 0's
                                                    count is never reset
96 ``kvf_bank_page2m.sv:79``, ``u_bank6``           ``same == '0`` stuck at 1 in ``replace``
==================================================  ===============================================

Survivor 96 now has a test in the ``p2m`` run. Survivor 94 changes nothing
at the ports, as far as we can tell, and has no test.

Survivor 96
-----------

A fill with ``fill_page_2m`` set goes into the entry that already holds its
key and 2 MB page, else the lowest free entry, else the entry under the
bank's round-robin pointer, and only that last case moves the pointer. This
is the reference model's rule, which the ``p2m`` run already holds the bank
to. The interface itself leaves free which entries the caches keep, so the
test below checks the model's rule and not a rule of the interface.

The mutant drops the rewrite test from ``replace``. With all six entries
valid, a rewrite of an entry then moves the pointer as well. The next new
2 MB page replaces the entry after the one it should, so one 2 MB page keeps
its entry that should have lost it and the next loses its entry early. With
4 KB frames that do not follow the 2 MB frame, the address of a lookup shows
which one answered. The ``p2m`` run had one rewrite with the six entries
full, in bank 2, and the draw put the mutant in bank 6.

The run now ends with that case in every bank, after a core reset so that
each bank starts from empty entries with its pointer at entry 0. Six 2 MB
pages of one key take entries 0 to 5. Two 4 KB pages of a seventh miss
together, with their fills held back 60 cycles, so the first fill replaces
entry 0 and the second rewrites it. An eighth 2 MB page then replaces entry
1. Each of these pages keeps its first 4 KB page in a way, so the eight
pages and the seventh's second page are looked up with no miss, and in each
bank seven of them must be answered by a 2 MB entry, 56 in all.

On a copy of the p2m RTL with the mutant put in by hand in bank 6 alone
(built under the build folder, outside ``rtl/``), all 13 runs of the
bench before this change passed. With the new section the ``p2m`` run
failed on seeds 1, 2 and 3, seed 1 with::

    ERROR cycle 9681: plc response fault 0 pa 2f4da8c16853 for plc q25 tag f0 key 00cb06b8 va 00000a639a016853 len 14 access 2 admitted 9663, allowed: fault 0 pa 2f4da8c0e853
    ERROR cycle 9684: atm response fault 0 pa c4cdf145da9c for atm q26 tag d5 key 00cb06b8 va 00000a639a227a9c len 2 access 4 admitted 9666, allowed: fault 0 pa c4cdf1427a9c
    ERROR cycle 9693: rewrite with the six full, every bank: 55 lookups answered by a 2 MB entry alone, expected at least 56
    BENCH FAIL (3 errors)

Key ``00cb06b8`` is bank 6's. The first lookup was answered by the entry
that the design replaces, and the second by its way where the design still
holds the entry. On the p2m RTL the run passed on the same three seeds::

    cycle 9693: rewrite with the six full, every bank: 56 lookups answered by a 2 MB entry, 0 misses

Survivor 94
-----------

The count of a merge register is read in three places: through ``room``,
which is used only together with ``open`` (the register is busy), and by
the replay engine through ``eng_empty`` and ``eng_ref``, which it uses only
in its REPLAY phase for the register that it drains. A register becomes
busy only by an allocation, and the allocation loads its count with 1 ahead
of every other update. The engine drains only a register whose fill was
taken, and a fill is taken only for a busy register. The engine, its FIFO of
filled registers and the busy bits share the bank's reset with the count. So
after any reset, a stale count is overwritten before anything reads it, in a
reset in mid-traffic too. During the reset the mutant's count follows its
normal update, which can only load, add to or take from that stale value.
This is reasoning, not a proof.

The bench runs agree. On hand copies of the p2m RTL:

=============================================  ==============================================================
copy                                           result
=============================================  ==============================================================
mutant 94 alone (bank 2, register 0)           all 13 runs pass, with the bench before and after this change
no count reset in any register of any bank     all 13 runs pass; resets, p2m, misses, random and dereg pass
                                               from random start values (``+verilator+rand+reset+2``, two
                                               seeds each)
the same, traces                               the verbose traces of resets, p2m and random from a random
                                               start, which list every admission, miss, fill and response
                                               with its cycle, equal the design's line for line
=============================================  ==============================================================

Sign-off
--------

The run was made on the working tree at commit afd0cc4 with this work's
edits to the bench, and the p2m RTL copied by ``make p2m-rtl``::

    signoff run signoff/kvf_top-p2m.toml -D rev=p2m --only mutants --out build/so-mut-p2m -j 4

The draw was the same as in p2m-top-2, mutant for mutant. Mutant 96 was
caught by the ``p2m`` run, and 94 stayed a survivor::

    PASS  mutants      2 of 2 items passed, 908 s
            note: survivor 3 (all): .../p2m/rtl/top/kvf_miss_half.sv:60: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of u_miss_arbiter.g_half[1].u_half.grant_above (Yosys's $mux, pin A, bit 1 of 4)
            note: survivor 94 (control): .../p2m/rtl/bank/kvf_bank_merge.sv:237: u_bank2.rst_n stuck at 1 as the condition of 'count_q <= '0;', in the logic of u_bank2.u_merge.g_reg[0].count_q
            note: survivor 109 (control): .../p2m/rtl/bank/kvf_bank_dropoff.sv:96: u_bank2.u_dropoff.write_rest[0] inverted in 'write[0] && held[index]', in the logic of u_bank2.u_dropoff.bypass_data

==================  ====================  ====================  ======================
run                 first draw            control draw          survivors
==================  ====================  ====================  ======================
p2m-top-2           29 of 30 (96.7%)      17 of 20 (85%)        3, 94, 96, 109
so-mut-p2m          29 of 30 (96.7%)      18 of 20 (90%)        3, 94, 109
==================  ====================  ====================  ======================

In both runs mutants 12 and 97 were proved equivalent and replaced. ``make
bench`` passed all 12 base runs and all 13 p2m runs with the new section,
which takes 1,121 cycles of the ``p2m`` run's 9,697, core reset included.
Survivors 3 and 109 keep their readings in tb-mutants-2 (3 changes only an
order that the interface leaves free, and 109 is the drop-off mutant shown
equivalent there as 108).

Open
----

* The new section checks the reference model's replacement order, which the
  interface does not fix. A design with another order that the interface
  allows would fail it.
* Survivor 94 rests on the reasoning above and the equal traces. The
  sign-off counts it as a survivor whenever its proof does not finish.
