source [file join [file dirname [info script]] setup.tcl]

# One corner a session, so that each view keeps its own clock-to-output
set corner $::env(FLOW_CORNERS)
set stage $::env(ABSTRACT_STAGE)
kvf_read_libraries
read_db $results_dir/$stage.odb
if {$stage ne "3_3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
kvf_set_rc
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# The top's own drivers count in its timing, not in the view
set_drive 0 [all_inputs]
write_timing_model -corner $corner -library_name kvf_bank_$corner $results_dir/kvf_bank_$corner.lib

# Outline, pins and obstructions, all fixed by the floorplan, so p2m keeps them
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/kvf_bank.lef
}
