source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
kvf_load 4_cts

# First global route of the channels, judged by its overflow and congestion map
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set_global_routing_layer_adjustment $route_upper_layers $route_upper_adjustment
kvf_global_route -allow_congestion -verbose \
  -congestion_report_file $reports_dir/congestion.rpt -guide_file $results_dir/route.guide
estimate_parasitics -global_routing
kvf_report 5_1_grt [list overflow $::route_overflow]
kvf_save 5_1_grt
