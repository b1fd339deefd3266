source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
kvf_load 4_cts

# First global route, for the repairs' wire estimate
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set_global_routing_layer_adjustment M6 $route_m6_adjustment
global_route
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement

# Route again on the repaired netlist: this table's overflow is what detailed
# routing meets, and its guides are the ones it follows
kvf_global_route -verbose -congestion_report_file $reports_dir/congestion.rpt -guide_file $results_dir/route.guide
estimate_parasitics -global_routing
kvf_report 5_1_grt [list overflow $::route_overflow]
kvf_save 5_1_grt

# Detailed route, then fill
detailed_route -output_drc $reports_dir/route_drc.rpt
set route_figures [list drc [detailed_route_num_drvs] unrouted [kvf_unrouted_nets]]

# The kit's technology LEF has no antenna rules and no diode cell, so there
# is nothing to repair; the check still runs so that a rule would show
check_antennas -report_file $reports_dir/antenna.rpt

filler_placement $fill_cells
global_connect
check_placement
kvf_save 5_2_route

# Timing on extracted wires, after the database is written
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
kvf_report 5_2_route $route_figures
