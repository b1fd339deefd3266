p2m-top-1: the p2m top's ECO on stand-in and altered bank views
================================================================

The p2m top is an ECO of the base top's final database (run top-full-9)
with the p2m bank's views. The p2m bank's views did not exist yet, so
``build/kvf_bank-p2m`` held copies of the base bank's LEF, Liberty and GDS.
The stage was run from the working tree on commit e56d9d6 with the change
that adds it, at 2 threads, with the bank's files marked old so that make
did not try to build the p2m bank::

    make top-gds REV=p2m THREADS=2 -o build/kvf_bank-p2m/kvf_bank.lef \
        -o build/kvf_bank-p2m/kvf_bank_slow.lib -o build/kvf_bank-p2m/kvf_bank_fast.lib \
        -o build/kvf_bank-p2m/6_final.gds

With the copies the ECO has nothing to do, so two altered copies of the base
views were also run through the same rule (``BANK_DIR`` and ``TOP_DIR`` set
to scratch folders). These are no bank's real views: only the
``max_clock_tree_path`` and ``min_clock_tree_path`` tables were moved, not the
timing arcs, so their timing effects at the bank pins are artefacts.

- Altered A: insertion 4 ps later at SS and 3 ps at FF (inside the
  specification's 5 ps), ``req_va`` pins loading four times as much, and the
  hold constraints of the ``fill_context`` pins 95 ps higher.
- Altered B: insertion 45 ps earlier at SS and 25 ps at FF, and the same
  ``req_va`` loads. This run was made before the 5 ps tolerance was added to
  the script, which changes nothing at 45 ps.

=================================  ===========  ===========  ===========
figure                             stand-in     altered A    altered B
=================================  ===========  ===========  ===========
run time, whole rule               78 s         354 s        384 s
new setup / hold misses            0 / 0        68 / 11      22 / 0
base misses made worse, setup      0            148          317
largest such loss, setup           0            94.3 ps      52.3 ps
delay buffers in the tree          0            0            8
cells added / resized              0 / 0        18 / 10      19 / 17
nets changed                       0            45           54
detailed route                     not run      268 s        298 s
router violations (base 4,455)     4,455        4,530        4,495
setup, start / final               -238.2 ps    -238.2 /     -238.2 /
                                                -231.0 ps    -234.2 ps
hold, start / final                -13.9 ps     -13.9 /      -13.9 /
                                                -13.6 ps     -15.1 ps
=================================  ===========  ===========  ===========

With the stand-in views the final DEF and netlist are byte for byte the
base's. On A, electrical repair of the ``req_va`` nets added 11 buffers and
resized 10 cells, hold repair cleared the 11 new hold misses (-9.2 ps to
+5.2 ps) with 7 hold buffers, and setup repair took the new setup misses
only from -87.3 ps to -69.1 ps with one threshold swap before it judged
further steps not worth their area. On B, two delay buffers went ahead of
each column's bank pins and the four bank pin buffers took the SL flavour,
which left them 6.5 to 7.5 ps from their target. On B the base's worst hold
endpoint ended 1.2 ps worse after routing, and it is not repaired, since it
is one of the base's own misses.

Trials of B without detailed routing chose the repair's options. Without
taking setup a few cells at a time, one setup repair took the detailed wires
off 2,078 nets and was then taken back whole; a few cells at a time, but
with cells allowed to shrink, it took them off 27 nets and was still taken
back, since timed in full it ended at -168.5 ps; with no cell shrinking it
stood.

The stage compares the p2m bank's LEF with the bank abstract that the start
database holds, since the router and the GDS merge take the latter. On a
copy of the LEF with one ``cfg_pd`` pin moved by 48 nm it stopped before
any edit, naming the pin.

The router does not keep to the changed nets. It works on the base's
violations again, so the sign-off counted 5,125 nets rerouted on A against
45 changed.

Sign-off
--------

``signoff run signoff/kvf_top-p2m.toml -j 2 --only frozen,equiv`` ends in an
error for both checks, because ``designs/kvf_top-p2m.json`` does not exist
yet. The same configuration with the base's design description gave:

=============  ===================================================================
result         frozen and equiv
=============  ===================================================================
stand-in       frozen: error, the start database is the final layout itself;
               equiv: pass, 6 of 6, 40 s
altered A      frozen: pass, 7 of 7 (18 cells added, 10 resized, 0 moved, 0 removed,
               5,125 nets rerouted), 145 s; equiv: pass, 6 of 6, 41 s
altered B      frozen: fail on clock_tree, 12 changes (the delay buffers and the
               bank pin buffers); a table that excepted those names passed, 8 of 8
=============  ===================================================================

A start of ``6_final.odb`` could not be read by the sign-off (a database
written by the router is of a newer schema), so ``[frozen]`` starts from the
base's ``6_final.def``.

Not run: the stage on the p2m bank's real views, the function checks and
the rest of the p2m top's sign-off, and ``make signoff REV=p2m``, whose
project checks of the top read placement and clock databases that the p2m
top does not have.
