p2m-full-1: the p2m bank laid out in the frozen outline and signed off in part
==============================================================================

The p2m bank was built from the patch with nothing of it built before, by
the base's flow scripts of commit e56d9d6 at four threads, and compared with
the signed-off base bank of run bank-full-6 (its final database, GDS and
views, copied into the same build folder)::

    make bank-gds bank-abstract REV=p2m THREADS=4 BUILD=build
    make check-macros-p2m BUILD=build
    make check-utilization-bank REV=p2m BUILD=build
    make check-utilization-bank REV=base BUILD=build
    make check-clock-bank REV=p2m BUILD=build
    make check-clock-bank REV=base BUILD=build
    make check-slvt-bank check-scan-bank bank-check REV=p2m BUILD=build
    make check-cases CASES=macros-p2m REV=p2m BUILD=build
    signoff run signoff/kvf_bank-p2m.toml -j 4 --only logic,timing,layout,decks \
        --out build/signoff/kvf_bank-p2m-part

With ``REV=p2m`` the synthesis rule now reads the patched copy and waits for
it, so the first command applied the patch, synthesized the bank and laid it
out to GDS, LEF and the three timing views in about two minutes. The base's
floorplan script placed every macro as in the base, and the new macro check
reads::

    PASS macros kvf_bank-p2m: 7 macros with the same master, place, status and orientation as in build/kvf_bank-base/6_final.def

Its bad-input case (``macros-p2m``, one slot macro moved one site east)
fails as it should::

    FAIL macros: u_slot_rf1.u_rf fakeregfile_128x64 FIXED (52.110, 96.240) N, reference fakeregfile_128x64 FIXED (52.056, 96.240) N
    FAIL macros kvf_bank-p2m: 1 of 7 macros differ from .../kvf_bank-base/6_final.def

=====================================  ===================  ===================
figure                                 base (bank-full-6)   p2m (p2m-full-1)
=====================================  ===================  ===================
cells at synthesis (sign-off count)    34,833               36,152
registers                              11,309               11,907
standard cells, final                  40,506               42,166
cell area, final                       7,060.9 um2          7,369.1 um2
partition utilization (own check)      60.0%                62.6%
setup at SS, sign-off                  +38.2 ps             +44.7 ps
hold at FF, sign-off                   +12.2 ps             +11.4 ps
router and routing-check violations    0, 0                 0, 0
DRC (40 of 196 windows)                0                    0
static IR drop VDD / VSS               0.844% / 0.920%      0.845% / 0.921%
power on the workload                  63.3 mW              63.7 mW
SLVT share                             1.1%                 1.5%
scan chains shifting                   4 of 4               4 of 4
macros against the base (own check)    reference            7 of 7 equal
=====================================  ===================  ===================

The p2m bank fits the outline with 1.4 points to spare against the 64%
limit. Its first global route overflowed by 42 (base 9), and the detailed
route and the ECO stage ended with no violation. The floorplan rules pass
on its placed database (41 checks, 0 failed).

Sign-off
--------

In the first run every check passed but frozen, which could not run,
because the sign-off's own tools cannot read the router's database that the
[frozen] table named as its start. The table now starts from the DEF that
the flow writes with the same database, and in the second run every check
of the four groups passes::

    PASS  frozen       4 of 4 items passed
    SIGNOFF PARTIAL kvf_bank-p2m (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The frozen check found no change of ports, pins, pin order or outline
against the base. The function group (bench, gate simulation, coverage,
mutants) was left out because the p2m bench is not finished, and the
project group was not run either, so the p2m bank is not signed off.
The power and drop checks ran the base's workload on the patched RTL, since
the design description of the p2m revision (``designs/kvf_bank-p2m.json``)
is for now the base's with its RTL taken from ``build/p2m/rtl``.

Clock insertion
---------------

The specification holds the p2m bank's insertion within 5 ps of the base's
at SS and FF. That is not met. The clock tree path of ``core_clk`` in the
two banks' timing views, rising edge at the table's first slew point:

=====  ==========  ========  ========  ==========
view   path        base      p2m       difference
=====  ==========  ========  ========  ==========
SS     earliest    149.7 ps  213.7 ps  +64.0 ps
SS     latest      272.2 ps  265.3 ps  -6.9 ps
FF     earliest    92.7 ps   125.7 ps  +33.0 ps
FF     latest      158.3 ps  160.4 ps  +2.1 ps
=====  ==========  ========  ========  ==========

On the falling edge the latest path differs by -3.3 ps at SS and +2.5 ps
at FF. The middle of the range, at which the top counts a bank's
registers, moves by +28.6 ps at SS and +17.5 ps at FF.

The registers themselves moved little. By the clock check's placement
estimate at SS, the base's registers see 231.4 to 276.9 ps and the p2m
bank's 235.2 to 273.7 ps. The difference lies in the macros, which the
clock stage hangs on a buffer of their own, fed from the input net of the
nearest leaf. In the base a translation macro is clocked first of all
sinks (``u_xlt_ram1.u_ram/clk`` at 172.2 ps, 59 ps ahead of the first
register), while in the p2m bank every macro is clocked after the first
register (255.7 to 291.6 ps). We take it that the rebuilt tree gives the
nearest leaves input nets at other depths, so the macros' arrival moves
with it. The flow has no setting that aims a macro's arrival at a given
latency, and it was not changed for this. The p2m top must balance against
the p2m views, and the miss stands in the pending list.

Not run: the function and project groups of the sign-off, and the p2m top.
The clock figures above come from the views and the clock check's
placement estimate, and no own check holds the 5 ps bound.
