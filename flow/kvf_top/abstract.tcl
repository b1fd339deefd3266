source [file join [file dirname [info script]] setup.tcl]

# One corner a session, so that each view keeps its own clock-to-output. The
# bank's typical view serves only here.
set corner $::env(FLOW_CORNERS)
set stage $::env(ABSTRACT_STAGE)
set block_libs(typical) [list $bank_dir/kvf_bank_typical.lib]
kvf_read_libraries
read_db $results_dir/$stage.odb

# The routed top does not extract in the router, so the views take the
# parasitics of the top's own sign-off run, which are the figures that the
# sign-off timed. They are read before the constraints, so that the port
# budgets' reference register is picked on the extracted wires.
set spef $::env(ABSTRACT_SPEF)
if {![file exists $spef]} {
  error "abstract: no parasitics $spef"
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The constraints of the views leave out the port drivers, which the chip's
# own timing counts
write_timing_model -corner $corner -library_name kvf_top_$corner $results_dir/kvf_top_$corner.lib

# Outline, pins and obstructions over M1 to M7, the same in every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/kvf_top.lef
}
