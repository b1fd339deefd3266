# Functional patch of the base top on its globally routed database. The top
# is placed from the netlist of the RTL before the ready gates, whose layout
# routes better than any placement of the RTL's own netlist that was tried
# (record top-full-14); the patch that MEND_PATCH names brings in the logic by
# which the RTL's own netlist differs from it, ahead of the detailed route, so
# that the router lays every wire in one run. On the routed database the
# router could not close round the changed nets: it stopped at 1,016
# violations where the route had left 417 (record top-full-14). Repairs reach
# only the new cells and the nets that the patch made or changed, and time
# only the endpoints that the patch made, so that the rest of the placement
# stays as it was: run on the whole top, hold repair alone added 1,112
# buffers.
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
kvf_load 5_1_grt

set block [kvf_block]
set before [kvf_net_pins]
set masters [kvf_masters]
source $flow_dir/kvf_top/mend.tcl
source $::env(MEND_PATCH)
global_connect
set mend_removed [mend_sweep]
mend_place
puts "mend: [llength $mend_cells] cells added"
kvf_eco_place $masters 1
mend_clock_nearest

# Every net, the new ones too, is estimated from placement
estimate_parasitics -placement
set start_figures [list mend_start_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  mend_start_hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]]

# Held: every net that the patch left as it was and every cell but the new
# ones. The port buffers ahead of changed nets are freed, so that a reset
# that now reaches further can be buffered.
set open_nets [dict create]
dict for {name items} [kvf_net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $items} {
    dict set open_nets $name 1
  }
}
set held_nets {}
set freed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $open_nets [$net getName]]} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [$inst isDoNotTouch] && [string match port_buffer* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend freed [$inst getName]
      }
    }
  } elseif {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets [$net getName]
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ($inst ni $mend_cells) && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
    lappend held_cells [$inst getName]
  }
}
puts "mend: [dict size $open_nets] nets open to repair, [llength $held_nets] nets and [llength $held_cells] cells held"

# Only the patch's endpoints are timed for the repairs
set own [dict create]
foreach end $mend_ends {
  dict set own [join [lrange $end 1 end] /] 1
}
set others {}
foreach pin [all_registers -data_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![dict exists $own [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
    lappend others $pin
  }
}
foreach port [all_outputs] {
  if {![dict exists $own [get_full_name $port]]} {
    lappend others $port
  }
}
puts "mend: [dict size $own] endpoints timed, [llength $others] others set aside"
set_false_path -setup -to $others
set_false_path -hold -to $others

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $mend_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
set repair_figures [list mend_repair_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  mend_repair_hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]]
unset_path_exceptions -setup -to $others
unset_path_exceptions -hold -to $others
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
foreach name [concat $held_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}
foreach name $freed {
  [$block findInst $name] setDoNotTouch 1
}

# Only new and resized cells move; the changed nets are routed globally, for
# the stage's figures, and the detailed route's own global route follows
kvf_eco_place $masters 1
global_route -end_incremental
estimate_parasitics -global_routing
set changed 0
dict for {name items} [kvf_net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $items} {
    incr changed
  }
}
check_placement
kvf_save 5_1_patch
kvf_report 5_1_patch [list patch_nets $changed mend_added [llength $mend_cells] mend_removed $mend_removed \
  {*}$start_figures {*}$repair_figures]
