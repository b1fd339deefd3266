source [file join [file dirname [info script]] setup.tcl]
kvf_load 3_3_place

# Trunk and H-tree
# The core clock runs from its north pin down the column channel between the
# middle bank columns to the middle of the row channel, and from there by an
# H to the middle of each bank column. Each of those four leaves drives the
# clock pins of the column's two banks and the tap of the top's registers
# nearest to it, and a second tap for the nearest port registers, which the
# port budgets count from their own mean arrival. Delay buffers ahead of the
# taps and the bank pins then balance the leaves against the banks' own
# insertion.
set dbu [kvf_dbu]
set block [kvf_block]
set clock_net [$block findNet core_clk]
set clock_port [$block findBTerm core_clk]
set port_box [$clock_port getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set south_box [[$block findInst u_bank0] getBBox]
set north_box [[$block findInst u_bank4] getBBox]
set row_y [expr {([$south_box yMax] + [$north_box yMin]) / 2.0 / $dbu}]
set die_y [expr {[[$block getDieArea] yMax] / double($dbu)}]
set bank_master [[$block findInst u_bank0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_pitch [expr {$bank_width + $column_channel}]

# Port registers: the endpoints of paths from the data inputs and the
# startpoints of paths to the data outputs
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
  $clock_port_exclude]
set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] \
  $clock_port_exclude]
set port_registers [dict create]
foreach path [find_timing_paths -from [get_ports $data_inputs] -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_registers [regsub {/[^/]*$} [get_full_name [get_property $path endpoint]] {}] 1
}
foreach path [find_timing_paths -to [get_ports $data_outputs] -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  dict set port_registers [regsub {/[^/]*$} [get_full_name [get_property $path startpoint]] {}] 1
}

puts "clock: [dict size $port_registers] port registers"

# Sinks of the clock port: bank pins by column, the top's registers and
# port registers by the nearest leaf. The database escapes the brackets in
# names that the timer gives plain.
set leaf_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set column [expr {min($bank_columns - 1, max(0, int(floor($x / $bank_pitch))))}]
  if {[[$inst getMaster] isBlock]} {
    set kind bank
  } elseif {[dict exists $port_registers [string map {\\ {}} [$inst getName]]]} {
    set kind port
  } else {
    set kind top
  }
  dict lappend leaf_sinks $column,$kind $iterm
  $iterm disconnect
}

# Trunk down the column channel
set net $clock_net
set step [expr {($die_y - $row_y) / $clock_trunk_stages}]
for {set index 0} {$index < $clock_trunk_stages} {incr index} {
  set y [expr {$die_y - ($index + 1) * $step}]
  set net [kvf_clock_buffer clk_trunk_$index $clock_root_buffer $trunk_x $y $net]
}
set trunk_net $net

# H: halves, then bank columns. The port registers stand along the south
# edge, so their taps drop from the leaves over the south banks to the
# middle of the south channel.
set port_y [expr {[$south_box yMin] / 2.0 / $dbu}]
set half_pitch [expr {2 * $bank_pitch}]
foreach half {0 1} {
  set half_x [expr {$half * $half_pitch + $bank_width + $column_channel / 2.0}]
  set half_net [kvf_clock_buffer clk_h_$half $clock_root_buffer $half_x $row_y $trunk_net]
  foreach side {0 1} {
    set column [expr {2 * $half + $side}]
    set leaf_x [expr {$column * $bank_pitch + $bank_width / 2.0}]
    set leaf_net [kvf_clock_buffer clk_leaf_$column $clock_root_buffer $leaf_x $row_y $half_net]
    set bank_net [kvf_clock_buffer clk_bank_$column $clock_root_buffer [expr {$leaf_x + 2.0}] $row_y $leaf_net]
    foreach iterm [dict get $leaf_sinks $column,bank] {
      $iterm connect $bank_net
    }
    set tap_net [kvf_clock_buffer clk_tap_$column $clock_root_buffer [expr {$leaf_x - 2.0}] $row_y $leaf_net]
    foreach iterm [dict get $leaf_sinks $column,top] {
      $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    if {[dict exists $leaf_sinks $column,port]} {
      set port_net [kvf_clock_buffer clk_port_$column $clock_root_buffer $leaf_x $port_y $leaf_net]
      foreach iterm [dict get $leaf_sinks $column,port] {
        $iterm connect $port_net
      }
      lappend tap_nets [$port_net getName]
    } else {
      dict set leaf_sinks $column,port {}
    }
    puts [format "clock leaf %d at %.1f um: %d bank pins, %d top registers, %d port registers" $column $leaf_x \
      [llength [dict get $leaf_sinks $column,bank]] [llength [dict get $leaf_sinks $column,top]] \
      [llength [dict get $leaf_sinks $column,port]]]
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Trees below the taps and the fabric clock's own; without the list the
# builder would buffer the trunk and the H again
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -clk_nets [concat $tap_nets fabric_clk]
report_clock_skew

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the leaves: each tap and each pair of bank pins gets a chain of
# delay buffers ahead of it, so that its registers' mean arrival meets the
# latest. A bank's registers count from its pin with the mid-range insertion
# of its view. A buffer's delay in the chain differs from its delay alone,
# so the chains are measured and sized again until they settle.
proc kvf_group_arrival {offset sinks} {
  set sum 0.0
  foreach iterm $sinks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + $offset}]
  }
  return [expr {$sum / [llength $sinks]}]
}

proc kvf_delay_chain {name count} {
  set block [kvf_block]
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  set first [$block findInst ${name}_delay_0]
  set source [expr {$first eq "NULL" ? [$input getNet] : [[$first findITerm A] getNet]}]
  $input disconnect
  for {set stage 0} {[set delay [$block findInst ${name}_delay_$stage]] ne "NULL"} {incr stage} {
    odb::dbInst_destroy $delay
    odb::dbNet_destroy [$block findNet ${name}_delay_${stage}_net]
  }
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double([kvf_dbu])}]
  set y [expr {[$box yMin] / double([kvf_dbu])}]
  set net $source
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [kvf_clock_buffer ${name}_delay_$stage $::clock_delay_buffer $x \
      [expr {$y + ($stage + 1) * $::row_height}] $net]
  }
  $input connect $net
}

set bank_tree [kvf_view_clock_tree $block_libs(slow) kvf_bank core_clk]
set groups [dict create]
foreach column [lsort -integer -unique [lmap key [dict keys $leaf_sinks] {lindex [split $key ,] 0}]] {
  foreach kind {top port bank} tap [list clk_tap_$column clk_port_$column clk_bank_$column] {
    set sinks [dict get $leaf_sinks $column,$kind]
    if {[llength $sinks] > 0} {
      dict set groups $tap [list [expr {$kind eq "bank" ? $bank_tree : 0.0}] $sinks]
    }
  }
}
set bare [dict create]
dict for {name group} $groups {
  dict set bare $name [kvf_group_arrival {*}$group]
  dict set chains $name 0
}
set target [tcl::mathfunc::max {*}[dict values $bare]]
set step $clock_delay_step
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  dict for {name arrival} $bare {
    set count [expr {max(0, int(round(($target - $arrival) / $step)))}]
    if {$count != [dict get $chains $name]} {
      kvf_delay_chain $name $count
      dict set chains $name $count
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement

  # Delay of one chain buffer, from the chains built so far
  set slopes {}
  dict for {name group} $groups {
    set arrival [kvf_group_arrival {*}$group]
    set count [dict get $chains $name]
    puts [format "clock balance %d: %s at %.1f ps with %d delay buffers" $round $name $arrival $count]
    if {$count > 0} {
      lappend slopes [expr {($arrival - [dict get $bare $name]) / $count}]
    }
  }
  if {[llength $slopes] > 0} {
    set step [expr {[tcl::mathop::+ {*}$slopes] / [llength $slopes]}]
  }
  puts [format "clock balance %d: %.1f ps a delay buffer" $round $step]
}
report_clock_skew

# Timing repair behind the tree, slow corner for setup and fast for hold
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

kvf_report 4_cts
kvf_save 4_cts
