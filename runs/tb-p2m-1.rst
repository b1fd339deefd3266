tb-p2m-1: the p2m bench and the function checks of both bank revisions
========================================================================

The reference model now keeps the six 2 MB entries of each bank when it
runs with ``+rev=p2m``, and the bench has a ``p2m`` run. The p2m design
descriptions run the eleven base tests with ``+rev=p2m`` and the ``p2m`` run
in place of the second random seed. All runs were made on the working tree
at commit e56d9d6 with these changes, the p2m RTL copied by
``make p2m-rtl``::

    signoff run signoff/kvf_bank-p2m.toml -j 3 --only design,bench,coverage,mutants --out <run folder>
    signoff run signoff/kvf_bank.toml -j 3 --only design,bench,coverage,mutants --out <run folder>
    signoff run signoff/kvf_top-p2m.toml -j 3 --only design,bench --out <run folder>
    make bench BUILD=build
    make bench BUILD=build REV=p2m

Results
-------

===============  ===============  =================  =============  ==============
design           lines            branches           mutants, all   control
===============  ===============  =================  =============  ==============
bank, p2m        100% (605/605)   100% (271/271)     29 of 30       19 of 20
bank, base       100% (566/566)   100% (261/261)     27 of 30       19 of 20
===============  ===============  =================  =============  ==============

The top's p2m description passed the design and bench checks. Its coverage
and mutants were not run.

``make bench`` gives 3.000, 2.640 and 2.000 lookups a cycle for the
workload, random_bank and one_queue runs in both revisions, and 3.000 for
each of the three queue-spread streams. The base runs print exactly what
they printed before this change, line for line. The twelve sign-off runs
take about 11 s together in either revision, and the ``p2m`` run 0.6 s.

How the model predicts
----------------------

The model cannot tell in which cycle a bank makes a fill's writes, only
that they are made once every lookup of the bank has been answered. Each
bank therefore keeps its 2 MB entries and contexts as they were at that
point, and the writes since in fill order. A lookup may take the result of
any state from that point until its response. After a drain there is one
state, and the result is exact. Under traffic both results are allowed.
The ``p2m`` run gives some keys 4 KB frames that do not follow the 2 MB
frame, so every address shows which way a lookup went, and each of its
sections checks how many lookups the 2 MB entries alone answered and how
many misses were sent.

Mutants
-------

The first p2m run caught 26 of 30 and 19 of 20, with five survivors. Three
got tests in the ``p2m`` run. Each test was first seen to fail on a hand
copy of the p2m RTL with the mutant, and the next run caught all three.

==========================================  ===============================================
mutant (first run)                          test
==========================================  ===============================================
20 ``kvf_bank_clear.sv:102``, the sweep     a key's translations at sets 0 and 255, then
starts at set 1                             deregistration and registration with new frames
23 ``kvf_bank_merge.sv:266``, bit 33 of     twelve merge registers held, eight lookups of
register 12's slot references stuck at 0    one queue parked in register 12, twice
26 ``kvf_bank_clear.sv:85``, the clear's    four lookups sent as the clear after a core
state resets to DRAIN                       reset ends must be answered within 200 cycles
==========================================  ===============================================

The hand copy of 26 took 333 cycles, where the design takes 83. The two
survivors that remain have no test:

* 13 ``kvf_sram_256x128.sv:11``, the context RAM's enable stuck at 1. The
  RAM then reads in idle cycles too. A write needs ``we``, which is high
  only with the enable, and the read data is used only in B2 of a lookup,
  whose B1 enabled the same read. This is reasoning, not a proof.
* 94 ``kvf_bank_pipe.sv:574``, ``b2_replay`` dropped from ``replay_busy``.
  The replay engine can then free its register two cycles early, while
  the last replay is in B2. The register and the engine's copy change two
  edges later at the earliest, when the replay has left B3. What changes is
  whether a lookup that misses in those two cycles merges or sends another
  miss, and the interface leaves that free. This is reasoning, not a proof.

The base run has survivors 12, 20, 23 and 94 of its own draw. 20 and 23
are the mutants that the ``p2m`` run now catches in the p2m RTL, but the
base runs were kept as they were, so the base bench still misses them.

The p2m patch's own logic was also checked with hand copies, each failing
the ``p2m`` run: the 2 MB frame unused in B3, the round-robin pointer
stuck, no lowest free entry, the clear of a deregistration removed or
clearing every key, the write taken without the 4 KB write's conditions,
a rewrite put at the pointer, the pointer starting at entry 1, and a 2 MB
hit taken without a context hit. The sign-off's draw had three mutants in
the entries, all caught by the ``p2m`` run. No bug was found in the patch.

Open
----

* The model places a deregistration's clear at the command, in fill order.
  A fill of another key taken between the command and the bank's cancel,
  or a fill of the key written before its cancel with all six entries
  full, would leave the model's replacement state apart from the bank's.
  The ``p2m`` run drains before each deregistration in a bank with such
  keys. Any mismatch would show as a failure, never as a pass.
* In test mode the entries' clock gates are held open, so every valid
  entry copies the key, page and frame that the replay engine holds. The
  interface defines no such result, and no run tests it.
* Gate-level simulation of the p2m bank and the top's p2m coverage and
  mutants were not run.
