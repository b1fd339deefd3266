# Clock insertion and skew at the registers and macros of a level after its clock tree, at the slow corner

set level $::env(LEVEL)

proc fail {text} {
  puts "FAIL clock $::level: $text"
  exit 1
}

foreach name {DATABASE SDC} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
  }
}
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : {}}]
foreach lib [concat $::env(MACRO_LIBS) $block_views] {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The latencies are nominal: the constraints' derates are taken off
unset_timing_derate
# Wires are estimated from placement at every stage, so that figures of the
# tree and of the routed design compare
estimate_parasitics -placement

# Clock tree inside a hardened block, from its timing view: the min or max
# clock tree path at the slew that the pin sees, between the table's points
proc view_tree_latency {master pin kind slew} {
  foreach lib $::block_views {
    if {![dict exists $::view_texts $lib]} {
      set handle [open $lib]
      dict set ::view_texts $lib [read $handle]
      close $handle
    }
    set text [dict get $::view_texts $lib]
    if {![regexp [format {cell\s*\(\s*"?%s"?\s*\)} $master] $text]} {
      continue
    }
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
      fail "$lib does not give its times in ps"
    }
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      fail "no pin $pin of $master in $lib"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $group -> template values]} {
      fail "no ${kind}_clock_tree_path on $master/$pin in $lib"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      return [lindex $values 0]
    }
    if {![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index]} {
      fail "no table $template in $lib"
    }
    set index [split $index ,]
    set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    lassign [lrange $index [expr {$i - 1}] $i] x0 x1
    lassign [lrange $values [expr {$i - 1}] $i] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  fail "no timing view of $master among [llength $::block_views] views"
}

# Clock pins of registers, macros and blocks
set block [ord::get_db_block]
set sinks {}
set seen [dict create]
foreach pin [all_registers -clock_pins] {
  set master [[$block findInst [get_full_name [get_property $pin instance]]] getMaster]
  lappend sinks [list $pin [expr {[$master isBlock] ? "macro" : "register"}]]
  dict set seen [get_full_name $pin] 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "CLOCK" && ![regexp {clk$} [$mterm getName]]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
    if {$pin ne "" && ![dict exists $seen [get_full_name $pin]]} {
      lappend sinks [list $pin macro]
    }
  }
}
if {[llength $sinks] == 0} {
  fail "no register clock pins in $::env(DATABASE)"
}

# Latency of each sink per clock; a block adds its own tree from its view
set figures [dict create]
set view_texts [dict create]
set unclocked {}
foreach sink $sinks {
  lassign $sink pin kind
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set master [[$block findInst [get_full_name [get_property $pin instance]]] getMaster]
  if {[$master isBlock] && [llength $block_views]} {
    set kind block
    set tree_early [view_tree_latency [$master getName] [get_property $pin name] min [get_property $pin slew_min_rise]]
    set tree_late [view_tree_latency [$master getName] [get_property $pin name] max [get_property $pin slew_max_rise]]
    if {$tree_late <= 0} {
      fail "the view of [$master getName] gives no clock tree inside it: it was written before the tree"
    }
    puts [format "clock %s: %s adds %.1f to %.1f ps of its own tree, from its view" \
      $level [get_full_name $pin] $tree_early $tree_late]
    set early [expr {$early + $tree_early}]
    set late [expr {$late + $tree_late}]
  }
  foreach clock $clocks {
    set key [list [get_name $clock] $kind]
    if {[dict exists $figures $key]} {
      lassign [dict get $figures $key] count low high low_pin high_pin
    } else {
      lassign {0 1e30 -1e30 {} {}} count low high low_pin high_pin
    }
    incr count
    if {$early < $low} {
      set low $early
      set low_pin [get_full_name $pin]
    }
    if {$late > $high} {
      set high $late
      set high_pin [get_full_name $pin]
    }
    dict set figures $key [list $count $low $high $low_pin $high_pin]
  }
}

# Report per clock
foreach clock [lsort -unique [lmap key [dict keys $figures] {lindex $key 0}]] {
  set clock_low 1e30
  set clock_high -1e30
  foreach kind {register macro block} {
    if {![dict exists $figures [list $clock $kind]]} {
      continue
    }
    lassign [dict get $figures [list $clock $kind]] count low high low_pin high_pin
    puts [format "clock %s %s: %d %s clock pins, latency %.1f to %.1f ps (earliest %s, latest %s)" \
      $level $clock $count $kind $low $high $low_pin $high_pin]
    set clock_low [expr {min($clock_low, $low)}]
    set clock_high [expr {max($clock_high, $high)}]
  }
  puts [format "clock %s %s: insertion %.1f to %.1f ps, skew %.1f ps over registers and macros" \
    $level $clock $clock_low $clock_high [expr {$clock_high - $clock_low}]]
}

if {[llength $unclocked]} {
  puts "FAIL clock $level: [llength $unclocked] register clock pins with no clock, first [lrange $unclocked 0 4]"
  exit 1
}
puts "PASS clock $level: [llength $sinks] registers and macros clocked, report only (no skew limit)"
