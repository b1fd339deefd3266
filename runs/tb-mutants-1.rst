tb-mutants-1: better tests for the surviving mutants at the top
================================================================

The mutants check at the top, run with the draw over every module and the
bench of twelve runs, had passed its bars with ten survivors (four of the 30
in the first draw, six of the 20 in control logic). Each survivor got a
stronger check in one of the existing runs, since the bench already has the
twelve runs that the sign-off allows. Neither the design nor the draw was
changed. Three survivors cannot be caught at the ports, and they are listed
below with the reason.

Each new check was first tried against a hand copy of its mutant, made on a
copy of the RTL in the build folder with the change put on the one instance
that the draw names (a parameter set only on that bank or response path).
The bench was built on the copy with ``BENCH_RTL`` and run; the column
"hand copy" below gives the result with the bench of commit 3db24f2, whose
mutant-related checks are those of 0eef1d9. The sign-off
check was then run on a clean export of the commit::

    signoff run signoff/kvf_top.toml -D rev=base -j 3 --only mutants --out build/signoff/tb-mutants

Survivors and their tests
-------------------------

==============================================  ==========================================================  ============
mutant (number, place, instance)                check that catches it (run)                                 hand copy
==============================================  ==========================================================  ============
26 ``kvf_sram_256x64`` wdata[39] inverted,      no miss at all between the warm-up and the end of the       caught
u_bank7.u_xlt_ram0                              stream, where the window alone was judged before
                                                (workload, random_bank, one_queue)
90 ``kvf_out_fifo.sv:50`` out_valid stuck 1,    each client holds ``X_rsp_ready`` low, three hits are       caught
u_atm_response                                  sent, and ``X_rsp_valid`` must rise within 200 cycles
                                                (shared)
4 ``kvf_bank.sv:269`` 'rp_valid || rt_ok'       replays against a bank's own releases in banks 1 to 7,      caught
stuck 0, u_bank6                                where only bank 0 was tried before (misses)
106 ``kvf_bank_retry.sv:76`` '!pass' stuck 1,   24 cold pages into each of seven banks with their fills     caught
u_bank5                                         held, so that every bank retries, and all must finish
                                                within 3,000 cycles of the fills (misses)
101 ``kvf_bank_clear.sv:113`` sweep_wait        the deregistered key is registered again with new frames,   caught
stuck 0, u_bank5                                and its old pages must miss, not answer with an old frame
                                                (dereg)
111 ``kvf_bank_clear.sv:112`` constant          a lookup behind the sweep of 64 translations must be        caught
inverted, u_bank6                               answered within 256 + 64 + 32 cycles of the command (dereg)
6 ``kvf_bank_dropoff.sv:99`` '!write[0]'        during a sweep, two lookups on the gather lane fill B0 and  caught
stuck 0, u_bank7                                its skid entry, then four on the placement lane alone fill
                                                the drop-off FIFO one entry at a time; a second sweep does
                                                the same on the atomic lane (dereg); a copy on entry 2
                                                alone, as drawn, also fails
110 ``kvf_fill_dispatch.sv:78`` compare         seven banks with every merge register's miss outstanding,   see below
stuck 1                                         and a fill for the eighth bank's unsent miss must be
                                                dropped (misses)
108 ``kvf_bank_dropoff.sv:96``                  none, see below                                             not caught
22 ``kvf_clock_gate`` SE stuck 0                none, see below                                             not caught
==============================================  ==========================================================  ============

The sweep bound uses the rule of the Ashford-KVF specification (section
Cache clear and deregistration): the sweep takes 256 cycles and one more for
each entry it clears. The 32 cycles beyond it cover the drain before the
sweep and the waiting lookup's way from B0 to its client. In the passing
run the first waiting lookup was answered 329 to 331 cycles after the command
with 64 translations cleared, and 267 cycles with none, in every bank
(dereg run of the bench at 0eef1d9). The
copy of mutant 111, which takes one more cycle for each cleared set, gave
393 cycles in bank 6.

The first form of the drop-off FIFO test held placement lookups only in the
first two entries. The sign-off run on commit 88fe27b showed that mutant 6
changes only entry 2, and it survived. The test now fills all four entries
from one lane. The first waiting key is also cached again before each sweep,
because the refills of the key registered again had evicted it in three
banks, and its miss then lengthened the measured wait.

The drawn compare of mutant 110 is the one for tag ``0xB2`` (bank 5,
register 18), read from the mutated netlist. The fill dispatch keeps
outstanding bits for 20 registers a bank, and a bank has 18 (registers 0 to
17), so no miss ever carries that tag, its bit stays 0 from reset, and the
mutant changes no output. The new test catches the same mutant on any
register that exists: hand copies on tags (2, 5), (0, 0) and (7, 17) all
failed the misses run.

Mutants that the ports do not show
----------------------------------

Mutant 108 inverts ``write[0]`` in the entry placement that is used only
while the FIFO is empty and B0 takes the oldest landed lookup. There
``write_rest[0]`` is always 0, so the mutant writes the gather lane's word
into entry 0, which stays empty: the occupancy is computed without the
mutated term, a placement or atomic writer of the same cycle overwrites the
word, and B0 reads the landed lookup, not entry 0, while the FIFO is empty.
The next write into entry 0 replaces the word before it can be read. We
checked this by reasoning and by a bounded proof of the drop-off FIFO
against its mutated copy from a start of zeros, which found no difference
in six cycles. The induction did not close in ten minutes, so it is not a
proof.

Mutant 22 ties the test pin (SE) of one merge register's fill clock gate to
0. The pin matters only while ``test_mode`` is 1. The sign-off holds only
``scan_en`` under its inserted inputs, so it does not set this mutant aside.
The bench runs with ``test_mode`` at 0 except for one reset in the resets
run, which is idle. In test mode with the gates held open, the fill
registers load every cycle. That is shown only by shifting the scan chains,
which exist only in the layout (``scan_out`` is 0 in the RTL). No port test
can tell the mutant apart.

Results
-------

================================  ==============  ==============  ====================
run (commit)                      first draw      control draw    survivors
================================  ==============  ==============  ====================
previous run at the top           26 of 30        14 of 20        4, 6, 22, 26, 90,
                                                                  101, 106, 108, 110,
                                                                  111
tb-mutants at 88fe27b             28 of 30        18 of 20        6, 22, 108, 110
tb-mutants at 0eef1d9             29 of 30        18 of 20        22, 108, 110
================================  ==============  ==============  ====================

The run at 0eef1d9 took 990 s at three threads (96.7% and 90%, against
bars of 85% and 70%). Its survivors are the three that the ports cannot
show. In the runs at 88fe27b and 0eef1d9, mutant 96 (``rd_replay_q`` in the
clear's busy input) was proved equivalent, where the previous run had set
it aside without a proof. The bench's twelve runs take about 11 s together in Verilator on
this machine, against 8 s before.
