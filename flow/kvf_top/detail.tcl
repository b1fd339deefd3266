source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
kvf_load $::env(ROUTE_FROM)

# The global route again, in this session, for the detailed router's guides
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set_global_routing_layer_adjustment $route_upper_layers $route_upper_adjustment
kvf_global_route -allow_congestion -verbose
estimate_parasitics -global_routing

# While the global route overflows, detailed routing cannot close, so it
# stops after a fixed number of iterations with its violations left in the report
detailed_route -output_drc $reports_dir/route_drc.rpt -droute_end_iter $detail_route_iterations
set route_figures [list drc [detailed_route_num_drvs] unrouted [kvf_unrouted_nets] overflow $::route_overflow]
check_antennas -report_file $reports_dir/antenna.rpt

filler_placement $fill_cells
global_connect
check_placement
kvf_save 5_2_route

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
kvf_report 5_2_route $route_figures
