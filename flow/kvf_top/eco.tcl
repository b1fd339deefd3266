# ECO of the base top on its routed database. The detailed route stops with
# violations left in the crowded south channel, and a further call goes on
# from its wires: on the layout of record top-full-14 it took them from 565
# to 320. Ahead of it, hold repair pads only the ends that miss the margin,
# since a detailed route moves hold by a few ps either way; no other repair
# runs, because on a route with hundreds of violations left they buffer
# against shorted wires (record top-full-14: 1,112 hold buffers for two ends
# when hold repair ran on every end).
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
kvf_load 5_2_route

set before [kvf_net_pins]
set masters [kvf_masters]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set start_figures [list eco_start_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  eco_start_hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]]

remove_fillers
global_route -start_incremental
if {1e12 * [sta::worst_slack_cmd min] < $route_on_hold_margin} {
  repair_timing -hold -hold_margin $route_on_hold_margin {*}$hold_repair_options
}

# Only new and resized cells move
kvf_eco_place $masters 1

set changed [kvf_eco_unroute $before]
puts "eco: $changed nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports_dir/eco_drc.rpt {*}$eco_route_args {*}$route_on_args
set eco_figures [list drc [detailed_route_num_drvs] unrouted [kvf_unrouted_nets] eco_nets $changed \
  {*}$start_figures]
kvf_eco_finish 5_3_eco $eco_figures
