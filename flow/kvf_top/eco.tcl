# ECO of the base top on its routed database. The detailed route stops with
# violations left in the crowded south channel, and each further call goes
# on from the wires of the last: on the layout of record top-full-14 one call
# took them from 565 to 421 and a second to 290. Further calls with other
# seeds are then tried one at a time, each kept only if it leaves neither
# more violations nor more shorts. Ahead of the route, hold
# repair pads only the ends that miss its margin, since a detailed route moves
# hold by a few ps either way; no other repair runs, because on a route with
# hundreds of violations left repairs buffer against shorted wires (record
# top-full-14: 1,112 hold buffers for two ends when hold repair ran on every
# end).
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

# A buffer at every input port whose net meets logic directly, as placement
# leaves them (the repairs' buffers, delay cells and inverters count as
# buffers here, as they do in sign-off): the patch stage's repairs took the buffer off fill_context[53],
# and the patch hung a new gate on gth_req_valid, whose buffer the repairs on
# the global route had made a hold buffer (record top-full-14)
kvf_buffer_ports $port_buffer_cell {^(core_clk|fabric_clk)$} INPUT {^(BUF|HB|INV|CKINV)}

if {1e12 * [sta::worst_slack_cmd min] < $route_on_hold_margin} {
  repair_timing -hold -hold_margin $route_on_hold_margin {*}$hold_repair_options
}

# Only new and resized cells move
kvf_eco_place $masters 1

set changed [kvf_eco_unroute $before]
puts "eco: $changed nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports_dir/eco_drc.rpt {*}$eco_route_args {*}$route_on_args
set drc [detailed_route_num_drvs]
set route_counts [list $drc]
for {set call 2} {$call <= $route_on_calls && $drc > 0} {incr call} {
  detailed_route -output_drc $reports_dir/eco_drc.rpt {*}$eco_route_args {*}$route_on_args
  set drc [detailed_route_num_drvs]
  lappend route_counts $drc
}
puts "eco: router violations after each call: $route_counts"
set trials [kvf_route_trials $reports_dir/eco_drc.rpt $route_on_seeds {*}$eco_route_args {*}$route_on_args]
set drc [lindex $trials 0 0]
puts "eco: [lindex $trials 0 0] violations and [lindex $trials 0 1] shorts after the trials, seeds kept: [lindex $trials 1]"
set eco_figures [list drc $drc shorts [lindex $trials 0 1] unrouted [kvf_unrouted_nets] eco_nets $changed \
  route_calls [llength $route_counts] seeds_kept [llength [lindex $trials 1]] {*}$start_figures]
kvf_eco_finish 5_3_eco $eco_figures
