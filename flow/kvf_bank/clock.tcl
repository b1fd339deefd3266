source [file join [file dirname [info script]] setup.tcl]
kvf_load 3_3_place

# The macros' clock pins are left off the tree and hung on the register tree
# once it is built, so that their clock arrives with the registers'
set macro_clock_pins {}
foreach inst [concat [kvf_instances_of fakeram_*] [kvf_instances_of fakeregfile_*]] {
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      dict lappend macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}

# Tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew

# A leaf buffer behind a clock gate would gate the macro, so only leaves
# that reach the clock port through buffers alone are taken
proc ungated_leaf {leaf root_net} {
  set net [[$leaf findITerm A] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root_net} {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set block [kvf_block]
set dbu [kvf_dbu]
set root_net [[$block findBTerm core_clk] getNet]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [ungated_leaf $inst $root_net]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  error "clock: no ungated leaf buffer to hang the macros on"
}

# Each macro gets a leaf buffer of its own beside its pins, fed from the
# net that feeds the nearest ungated leaf. Extra load on a register leaf
# delayed its registers and cost hold on the scan paths.
set macro_index 0
dict for {macro iterms} $macro_clock_pins {
  lassign [[lindex $iterms 0] getAvgXY] - x y
  set nearest {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $leaf $distance]
    }
  }
  set leaf [lindex $nearest 0]
  set name clkbuf_macro_${macro_index}_core_clk
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block clknet_macro_${macro_index}_core_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set box [$macro getBBox]
  set step [expr {round(($macro_halo + 1.0) * $dbu)}]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - $step}]
  } else {
    set buffer_x [expr {[$box xMax] + $step}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on %s, fed like %s, %.1f um away" [$macro getName] $name [$leaf getName] \
    [expr {[lindex $nearest 1] / double($dbu)}]]
  incr macro_index
}
global_connect
detailed_placement
report_clock_skew

# Shift links between two leaves need hold buffers, so each chain is put in
# order of its flops' clock leaves
kvf_restitch_by_leaf $scan_chains
global_connect

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Timing repair behind the tree, slow corner for setup and fast for hold
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

kvf_report 4_cts
kvf_save 4_cts
