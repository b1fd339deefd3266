source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
kvf_load $::env(FINAL_FROM)

# Every row full and tapped
set rows [kvf_check_rows]

kvf_save 6_final

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
kvf_report 6_final [list rows $rows]
