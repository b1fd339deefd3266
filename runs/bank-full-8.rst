bank-full-8: both banks signed off again with the bench of the ready gates
==========================================================================

The bank's RTL did not change with the ready gates, but the bench did
(record tb-bench-6, and the power-up reset that now falls just after time
0), so both revisions of the bank were signed off whole again. On this
machine the flow rebuilt each bank from the committed files, and the final
DEF is the same file as before the gates: the base bank's at four and at
eight threads, and the p2m bank's at eight. The layouts are therefore those
of bank-full-7 and p2m-full-2.

The base run (five jobs) at first failed its gate-level
simulation in every test, ``gth_rsp_valid high at rising edge 3 after
core_rst_n fell``, at the power-up reset: with the pins low from time 0 the
simulator gives the synchronisers no falling edge, so they cleared only at
the first clock edge. The bench now drops both pins 1 ps after time 0
(commit 38b5083), and the gate-level simulation passes 24 of 24. That run
also failed ``bench/inside`` on the hit-latency probe, which was then taken
out (commit b6142d9). The base run recorded here started after both, on
commit 1746138 with five jobs; the p2m run on commit 85175f7 with eight.

::

    SIGNOFF PASS kvf_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kvf_bank-p2m: 30 passed; not applicable: antenna, rebuilt, levels, faults

==============================  =================  =================  =================  =================
figure                          base, bank-full-7  base, bank-full-8  p2m, p2m-full-2    p2m, bank-full-8
==============================  =================  =================  =================  =================
setup at SS / hold at FF        +18.8 / +5.3 ps    +18.8 / +5.3 ps    +23.2 / +11.8 ps   +23.2 / +11.8 ps
static drop, worst net          0.929%             0.929%             0.931%             0.931%
power on the workload           63.4 mW            63.4 mW            63.9 mW            63.9 mW
coverage, lines / branches      100% / 100%        100% / 100%        100% / 100%        100% / 100%
mutants, all / control          27 / 19            27 / 19            29 / 19            29 / 19
==============================  =================  =================  =================  =================

The project's own checks (``make checks-bank``) gave the same figures as
before: scan 4 of 4 chains in each revision, SLVT 1.1% and 0.8%,
utilization 60.1% and 62.7%, and the p2m bank's seven macros where the
base's are.
