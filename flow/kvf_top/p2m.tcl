source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# The base top's final database, timed with the p2m bank's views
kvf_read_libraries
read_db $::env(ECO_START)
read_sdc $::env(SDC_FILE)
kvf_set_rc
set_propagated_clock [all_clocks]
set keep_layout_options {}
kvf_hook keep_layout

# The database keeps the base bank's abstract, which the router and the GDS
# merge then take for the p2m bank, so the two must have the same outline,
# pins and obstructions
set block [kvf_block]
set dbu [kvf_dbu]
set bank_master [[$block findInst u_bank0] getMaster]
set in_database [list [list size [$bank_master getWidth] [$bank_master getHeight]]]
foreach mterm [$bank_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend in_database [list [$mterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach box [$bank_master getObstructions] {
  lappend in_database [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set handle [open [lindex $block_lefs 0]]
set lef [read $handle]
close $handle
if {![regexp {\nMACRO\s+kvf_bank\s*\n(.*)\nEND\s+kvf_bank} $lef -> macro]} {
  error "p2m: no kvf_bank macro in [lindex $block_lefs 0]"
}
set in_view {}
set owner {}
foreach line [split $macro \n] {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      lappend in_view [list size [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]]
    }
    PIN {
      set owner [lindex $words 1]
    }
    OBS {
      set owner OBS
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      lappend in_view [list $owner $layer {*}[lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
    }
  }
}
if {[lsort $in_database] ne [lsort $in_view]} {
  foreach shape $in_database {
    if {$shape ni $in_view} {
      error "p2m: the bank's view lacks $shape of the start database"
    }
  }
  foreach shape $in_view {
    if {$shape ni $in_database} {
      error "p2m: the bank's view has $shape, which the start database lacks"
    }
  }
  error "p2m: the bank's view repeats shapes of the start database"
}
puts "p2m: bank abstract matches the start database, [llength $in_view] shapes"

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set start_figures [list start_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  start_hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]]
report_worst_slack -max
report_worst_slack -min

set before [kvf_net_pins]
set masters [kvf_masters]
remove_fillers
global_route -start_incremental

# Clock balance
# The top's taps were balanced to the base bank's insertion at SS. Where the
# p2m bank's differs by more than the tolerance at SS or FF, delay buffers go
# onto the end of the chains ahead of the bank pins (p2m earlier) or of every
# top and port tap (p2m later), by half a buffer or more at SS, and the
# threshold flavour of the buffer at each column's bank pins takes up the
# rest. No cell of the tree is removed or moved.
set base_tree [kvf_view_clock_tree [list $::env(BASE_BANK_DIR)/kvf_bank_slow.lib] kvf_bank core_clk]
set bank_tree [kvf_view_clock_tree $block_libs(slow) kvf_bank core_clk]
set fast_shift [expr {[kvf_view_clock_tree $block_libs(fast) kvf_bank core_clk] -
  [kvf_view_clock_tree [list $::env(BASE_BANK_DIR)/kvf_bank_fast.lib] kvf_bank core_clk]}]
set tree_shift [expr {$bank_tree - $base_tree}]
if {abs($tree_shift) <= $eco_tree_tolerance && abs($fast_shift) <= $eco_tree_tolerance} {
  set tree_shift 0.0
}

# Mean arrival at a column's two bank clock pins, in ps
proc bank_arrival {column} {
  set sum 0.0
  foreach row {0 1} {
    set bank u_bank[expr {$row * $::bank_columns + $column}]
    set sum [expr {$sum + [get_property [get_pins $bank/core_clk] arrival_max_rise]}]
  }
  return [expr {$sum / 2}]
}
set start_arrival {}
for {set column 0} {$column < $bank_columns} {incr column} {
  lappend start_arrival [bank_arrival $column]
}

# Delay of one chain buffer, from the chains in the database
set delays {}
foreach inst [kvf_instances_of $clock_delay_buffer] {
  set name [$inst getName]
  if {[string match clk_*_delay_* $name]} {
    lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] -
      [get_property [get_pins $name/A] arrival_max_rise]}]
  }
}
set step $clock_delay_step
if {[llength $delays] > 0} {
  set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}
set chain_buffers [expr {int(round(abs($tree_shift) / $step))}]
puts [format "p2m: bank insertion %.1f ps against the base's %.1f (%+.1f ps at FF), %d delay buffers of %.1f ps a chain" \
  $bank_tree $base_tree $fast_shift $chain_buffers $step]

set taps {}
for {set column 0} {$column < $bank_columns && $chain_buffers > 0} {incr column} {
  foreach kind [expr {$tree_shift < 0 ? "bank" : "tap port"}] {
    set inst [$block findInst clk_${kind}_$column]
    if {$inst ne "NULL"} {
      lappend taps $inst
    }
  }
}
foreach inst $taps {
  set name [$inst getName]
  set input [$inst findITerm A]
  for {set stage 0} {[$block findInst ${name}_delay_$stage] ne "NULL"} {incr stage} {}
  set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
  for {set count 0} {$count < $chain_buffers} {incr count} {
    set net [$input getNet]
    $input disconnect
    $input connect [kvf_clock_buffer ${name}_delay_$stage $clock_delay_buffer $x \
      [expr {$y + ($stage + 1) * $row_height}] $net]
    incr stage
  }
  puts "p2m: $name has $stage delay buffers"
}

set top_delay [expr {$tree_shift > 0 ? $chain_buffers * $step : 0.0}]
set balance_error 0.0
for {set column 0} {$column < $bank_columns} {incr column} {
  set target [expr {[lindex $start_arrival $column] + $top_delay - $tree_shift}]
  set error [expr {abs([bank_arrival $column] - $target)}]
  set start_master [[[$block findInst clk_bank_$column] getMaster] getName]
  set best $start_master
  foreach flavour [expr {$tree_shift == 0.0 ? "" : "R L SL"}] {
    set master [regsub {_(R|L|SL)$} $start_master _$flavour]
    replace_cell clk_bank_$column $master
    if {abs([bank_arrival $column] - $target) < $error} {
      set best $master
      set error [expr {abs([bank_arrival $column] - $target)}]
    }
  }
  if {[[[$block findInst clk_bank_$column] getMaster] getName] ne $best} {
    replace_cell clk_bank_$column $best
  }
  set balance_error [expr {max($balance_error, $error)}]
  puts [format "p2m: clk_bank_%d is %s, %.1f ps from its target" $column $best $error]
}

# Repairs only of what the p2m views break
# The base's own misses lie on a detailed route that does not close, where
# repairs would buffer against shorted wires, so they stay as the base left
# them. Timing repair takes only the endpoints that met their margin with
# the base bank's views and miss it now, and electrical repair only the nets
# at the bank pins that met their limits there. The base's misses that the
# p2m views make worse are counted, with the largest loss. Sizing keeps each
# cell's area, so that no cell of the start database moves.
set base_slack [dict create]
set base_nets [dict create]
set handle [open $::env(ECO_BASE_MISSES)]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line " "] kind name slack
  if {$kind eq "net"} {
    dict set base_nets $name 1
  } else {
    dict set base_slack $kind,$name $slack
  }
}
close $handle

set repair_figures {}
set held_ends [dict create max {} min {}]
foreach {check margin side} [list max $eco_setup_margin setup min $eco_hold_margin hold] {
  set new_misses 0
  set worse_misses 0
  set loss 0.0
  foreach path [find_timing_paths -path_delay $check -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1] {
    set key $check,[get_full_name [get_property $path endpoint]]
    set slack [format %.2f [get_property $path slack]]
    if {![dict exists $base_slack $key]} {
      incr new_misses
      continue
    }
    dict lappend held_ends $check [get_property $path endpoint]
    if {$slack < [dict get $base_slack $key]} {
      incr worse_misses
      set loss [expr {max($loss, [dict get $base_slack $key] - $slack)}]
    }
  }
  lappend repair_figures new_${side}_misses $new_misses worse_${side}_misses $worse_misses \
    ${side}_loss_ps [format %.2f $loss]
}
puts "p2m: $repair_figures"
foreach {check side} {max -setup min -hold} {
  if {[llength [dict get $held_ends $check]] > 0} {
    set_false_path $side -to [dict get $held_ends $check]
  }
}
set_opt_config -limit_sizing_area 1.0
lappend repair_figures repair_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  repair_hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]

set at_bank [dict create]
foreach net [kvf_block_nets] {
  dict set at_bank $net 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  if {![dict exists $at_bank $net] || [dict exists $base_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
foreach net $held_nets {
  $net setDoNotTouch 0
}

if {1e12 * [sta::worst_slack_cmd max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_size_down -skip_last_gasp {*}$keep_layout_options
}
if {1e12 * [sta::worst_slack_cmd min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options {*}$keep_layout_options
}
lappend repair_figures end_repair_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  end_repair_hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]
foreach {check side} {max -setup min -hold} {
  if {[llength [dict get $held_ends $check]] > 0} {
    unset_path_exceptions $side -to [dict get $held_ends $check]
  }
}

# The bank pins that only the p2m bank reads were never timed in the base,
# so their nets need buffers along their whole length, which the few-cell
# repair leaves to far ends it sets apart (-512 ps on record top-full-14's
# layout). Buffering and sizing then run on those ends alone, with no cell
# of the start database moved.
set untimed_ends [get_pins -quiet [lmap pin $p2m_untimed_pins {string cat u_bank*/ $pin}]]
set others {}
foreach pin [all_registers -data_pins] {
  if {[lsearch -exact $untimed_ends $pin] < 0} {
    lappend others $pin
  }
}
set_false_path -setup -to [concat $others [all_outputs]]
set untimed_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
if {[llength $untimed_ends] > 0 && $untimed_wns < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence {buffer size} -skip_placing_again -skip_remap
}
lappend repair_figures untimed_start_wns_ps [format %.1f $untimed_wns] \
  untimed_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]
unset_path_exceptions -setup -to [concat $others [all_outputs]]

# New cells alone move
kvf_eco_place $masters 0
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}

# Wires of every net whose pins changed or moved are routed again, and
# those that the repairs took off
set changed [kvf_eco_unroute $before]
global_route -end_incremental
set unwired [kvf_unrouted_nets]
puts "p2m: $added cells added, $resized resized, $changed nets changed, $unwired without wires"
if {$changed > 0 || $unwired > 0} {
  detailed_route -output_drc $reports_dir/eco_drc.rpt {*}$eco_route_args
  set trials [kvf_route_trials $reports_dir/eco_drc.rpt $route_on_seeds {*}$eco_route_args {*}$route_on_args]
  set drc [lindex $trials 0 0]
  lappend repair_figures shorts [lindex $trials 0 1] seeds_kept [llength [lindex $trials 1]]
} else {
  set handle [open $::env(ECO_START_METRICS)]
  if {![regexp {drc (\d+)} [read $handle] -> drc]} {
    error "p2m: no router count in $::env(ECO_START_METRICS)"
  }
  close $handle
}
set eco_figures [list drc $drc unrouted [kvf_unrouted_nets] eco_nets $changed cells_added $added \
  cells_resized $resized tree_shift_ps [format %.1f [expr {$bank_tree - $base_tree}]] \
  fast_tree_shift_ps [format %.1f $fast_shift] chain_buffers [expr {$chain_buffers * [llength $taps]}] \
  balance_error_ps [format %.1f $balance_error] {*}$start_figures {*}$repair_figures]
kvf_eco_finish 5_3_eco $eco_figures
