source [file join [file dirname [info script]] setup.tcl]
kvf_load 3_3_place

# Tree from the north pin to the top's registers and the eight bank clock
# pins. Each bank's timing view carries its own insertion as its clock pin's
# clock tree path, so the builder feeds the bank pins early by that much.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew
report_clock_skew

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Timing repair behind the tree, slow corner for setup and fast for hold
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

kvf_report 4_cts
kvf_save 4_cts
