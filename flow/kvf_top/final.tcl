source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] pads.tcl]
set ::clock_tree_built 1
kvf_load $::env(FINAL_FROM)

# The supply stacks' M3 pads with sides over 36 nm, on the routed database
set pads [kvf_long_pads {VDD VSS} $pad_layer_name $pad_short_edge $pad_height]

# Every row full and tapped
set rows [kvf_check_rows]

kvf_save 6_final

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
kvf_report 6_final [list rows $rows supply_pads $pads]
