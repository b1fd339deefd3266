# ECO on the routed database, shared by both levels: electrical and timing
# repair on the extracted wires, then the changed nets routed again. The level
# sets eco_setup_margin, eco_hold_margin, eco_slew_margin, eco_route_always
# (route again even with no net changed, where the routed database still has
# violations) and eco_route_args (extra detailed_route options).
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set before [kvf_net_pins]
set masters [kvf_masters]

# Repair on the extracted wires, with fill out of the way. Slew and
# capacitance come first and with a margin: a delay cell of the hold repair
# drove two slot macros' write data at 417 ps in sign-off (limit 320).
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# Each repair runs only where a path misses its margin: run unasked, the hold
# repair pads paths that already meet it (848 buffers at +4.4 ps)
if {1e12 * [sta::worst_slack_cmd max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {1e12 * [sta::worst_slack_cmd min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Only new and resized cells move
kvf_eco_place $masters 1

# Wires of every net whose pins changed or moved are routed again
set changed [kvf_eco_unroute $before]
puts "eco: $changed nets to route again"
global_route -end_incremental
if {$changed > 0 || $eco_route_always} {
  detailed_route -output_drc $reports_dir/eco_drc.rpt {*}$eco_route_args
  set drc [detailed_route_num_drvs]
} else {
  set handle [open $reports_dir/5_2_route.metrics]
  regexp {drc (\d+)} [read $handle] -> drc
  close $handle
}
set eco_figures [list drc $drc unrouted [kvf_unrouted_nets] eco_nets $changed]
kvf_eco_finish 5_3_eco $eco_figures
