source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
kvf_load 5_2_route
source $flow_dir/common/eco.tcl
