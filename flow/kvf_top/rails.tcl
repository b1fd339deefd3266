# Rail stage of the base top, on the ECO's routed database. The channels'
# cells reach the M7 straps only over their M1 rails, so the static drop is
# set where a few cells that draw much sit far out on one rail. The moves in
# rail_moves.tsv (written by scripts/rail_moves.py from a sign-off run's drop
# tables and instance power) take such cells to free sites on rows nearby
# whose rails carry little. Each move is checked against the database: a
# cell that is not where the table says stops the stage. Only the moved
# cells' nets are routed again, and the router then goes on as in the ECO,
# with the seeded calls kept only where they leave neither more violations
# nor more shorts.
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
kvf_load 5_3_eco

set before [kvf_net_pins]
set masters [kvf_masters]
set block [kvf_block]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
global_route -start_incremental

# The table names orientations as DEF does
set orients {N R0 S R180 FN MY FS MX}
set handle [open $rail_moves_file]
set moves 0
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string match "instance\t*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 11} {
    error "rails: unparsed line in $rail_moves_file: $line"
  }
  lassign $fields name master from_x from_y from_orient to_x to_y to_orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "rails: no cell $name"
  }
  set at [$inst getLocation]
  set want [list [expr {round($from_x * $dbu)}] [expr {round($from_y * $dbu)}]]
  if {![dict exists $orients $from_orient] || ![dict exists $orients $to_orient]} {
    error "rails: unknown orientation in $rail_moves_file: $line"
  }
  if {[[$inst getMaster] getName] ne $master || $at ne $want || [$inst getOrient] ne [dict get $orients $from_orient]} {
    error "rails: $name is [[$inst getMaster] getName] at $at [$inst getOrient], the table says $master at $want $from_orient"
  }
  $inst setOrient [dict get $orients $to_orient]
  $inst setLocation [expr {round($to_x * $dbu)}] [expr {round($to_y * $dbu)}]
  incr moves
}
close $handle
puts "rails: $moves cells moved"

# Nothing else moves; the placement check then judges the new sites
kvf_eco_place $masters 0

set changed [kvf_eco_unroute $before]
puts "rails: $changed nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports_dir/rails_drc.rpt {*}$eco_route_args {*}$route_on_args
puts "rails: router violations after the call: [detailed_route_num_drvs]"
set trials [kvf_route_trials $reports_dir/rails_drc.rpt $route_on_seeds {*}$eco_route_args {*}$route_on_args]
set drc [lindex $trials 0 0]
puts "rails: $drc violations and [lindex $trials 0 1] shorts after the trials, seeds kept: [lindex $trials 1]"
kvf_eco_finish 5_4_rails [list drc $drc shorts [lindex $trials 0 1] unrouted [kvf_unrouted_nets] \
  rail_moves $moves eco_nets $changed seeds_kept [llength [lindex $trials 1]]]
