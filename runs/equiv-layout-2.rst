equiv-layout-2: the bank's equivalence proof decides
=====================================================

The project's own proof of the bank's final netlist against its RTL
(``make equiv-kvf_bank``) had ended undecided since the layout first
stitched its scan chains (``equiv-layout-1``): the checker found no
relation between the registers and asked for the reset to be named. These
runs took the bank of commit 8816a89 (``6_final``) at 3 threads.

=====================================================  ==================  =======
job                                                    verdict             time
=====================================================  ==================  =======
as before (no reset, ``golden_x: free``)               undecided (exit 2)  294 s
``free``, four reset cycles, 600 s budget              undecided (exit 2)  568 s
``free``, reset, registers paired by name, polarity    undecided (exit 2)  292 s
synthesized netlist, job as before                     undecided (exit 2)  294 s
``dont_care``, four reset cycles (adopted)             equivalent (exit 0) 14 s
=====================================================  ==================  =======

The synthesized netlist is as undecided as the routed one, so the layout
is not the cause. The bank's replay engine keeps its register number
(``eng_reg``) without a reset, and its reads of the merge registers past the
eighteenth give x, which reaches the translation macros' write data while no
write is under way. The macros are compared at their pins, so under
``golden_x: free`` no netlist can pass. This rests on reading the RTL and on
the failing points that a paired run named (``u_xlt_ram0.u_ram.wd_in[27..35]``);
no trace was produced, since the state needs the 256-cycle cache clear
first. Four reset cycles are where the checker's own reset analysis stops
finding more registers set (1,043), within the interface's 16.

Damaged netlists, each a copy of the final netlist with one cell changed:

=================================================  ======================  =====
change                                             verdict                 time
=================================================  ======================  =====
``rebuffer902`` made an inverter (slot read addr)  not equivalent (exit 1) 111 s
inverter ``_35287_`` before ``done_slot[0]`` made  undecided (exit 2)      287 s
a buffer
=================================================  ======================  =====

Both fail the target. The second shows that a fault right at an output can
use the whole budget and end undecided rather than with a trace. What the
netlist gives to an x of the RTL is now unchecked at both levels.
