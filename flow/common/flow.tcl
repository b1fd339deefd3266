# Shared steps of the layout flow, sourced by every block's setup

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir
set_thread_count $::env(NUM_CORES)

# Fill and decap cells of every Vt, for the rows that routing leaves free
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Settings and options that only the project's router has stand with the
# tools, as hooks named by step; without a hook the step runs plain
set hook_dir [file normalize [file join [file dirname [info script]] .. .. tools hooks]]
set hold_repair_options {}
proc kvf_hook {name} {
  set hook [file join $::hook_dir $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}
kvf_hook session

# Libraries of both corners: repair at slow, hold also at fast
proc kvf_read_libraries {} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::block_lefs {
    read_lef $lef
  }

  # FLOW_CORNERS picks one corner for a session that writes timing views
  # The typical corner serves only the top's views of a block
  set corners {slow SS fast FF}
  if {[info exists ::env(FLOW_CORNERS)]} {
    set corners [dict filter {slow SS typical TT fast FF} key {*}$::env(FLOW_CORNERS)]
  }
  define_corners {*}[dict keys $corners]
  foreach {corner tag} $corners {
    foreach vt {RVT LVT SLVT} {
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach lib $::block_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc kvf_set_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  kvf_hook estimates
  set_dont_use $::dont_use_cells

  # Delay cells that a level frees for hold repair only
  if {[info exists ::hold_cells]} {
    unset_dont_use $::hold_cells
  }
}

# Start a stage from the database of the one before
proc kvf_load {stage} {
  global results_dir
  kvf_read_libraries
  read_db $results_dir/$stage.odb
  read_sdc $::env(SDC_FILE)
  kvf_set_rc
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}

# Every stage leaves a database, a DEF for the open tools and its netlist
proc kvf_save {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  write_def $results_dir/$stage.def
  write_verilog $results_dir/$stage.v
}

proc kvf_block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc kvf_dbu {} {
  return [[kvf_block] getDbUnitsPerMicron]
}

proc kvf_instances_of {master_pattern} {
  set found {}
  foreach inst [[kvf_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command kvf_compare_names $found]
}

proc kvf_compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc kvf_snap {value step {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Macro by instance, lower left in microns on the site grid; place_macro then
# moves it by under a track so that its pins sit on tracks in any orientation
proc kvf_place_macro {inst x y orientation} {
  set x [kvf_snap $x $::macro_step_x $::core_llx]
  set y [kvf_snap $y $::macro_step_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-32s %-22s %4s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    $orientation [expr {[$box xMin] / double([kvf_dbu])}] [expr {[$box yMin] / double([kvf_dbu])}]]
}

# Global route, keeping the overflow of its final congestion table for the run table
proc kvf_global_route {args} {
  tee -variable output [list global_route {*}$args]
  set ::route_overflow {}
  foreach line [split $output \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set ::route_overflow $total
    }
  }
  if {$::route_overflow eq ""} {
    error "global route: no final congestion table to read the overflow from"
  }
}

# Buffer of a hand-built clock tree, placed near x y (um) and driven by
# input_net; returns its output net
proc kvf_clock_buffer {name master x y input_net} {
  set block [kvf_block]
  set dbu [kvf_dbu]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set x_dbu [expr {round([kvf_snap [expr {$x - 0.5}] $::site_width] * $dbu)}]
  set y_dbu [expr {round([kvf_snap $y $::row_height] * $dbu)}]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  global_connect
  return $output_net
}

# Mid-range clock tree insertion of a block from the max_clock_tree_path of
# its view, in ps
proc kvf_view_clock_tree {libs cell pin} {
  foreach lib $libs {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      continue
    }
    if {[regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"\)} \
      [string range $text $start end] -> values]} {
      set values [split $values ,]
      return [lindex $values [expr {[llength $values] / 2}]]
    }
  }
  error "clock: no max_clock_tree_path for $cell/$pin in $libs"
}

# Signal nets at a pin of a hardened block
proc kvf_block_nets {} {
  set nets {}
  foreach net [[kvf_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Pins and places of every net, to find the nets that an ECO touches
proc kvf_net_pins {} {
  set pins [dict create]
  foreach net [[kvf_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

proc kvf_masters {} {
  set masters [dict create]
  foreach inst [[kvf_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize after an ECO with the cells of masters locked where they stand:
# new cells move, and resized ones too if move_resized is set
proc kvf_eco_place {masters move_resized} {
  set locked {}
  foreach inst [[kvf_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} {
      continue
    }
    if {$move_resized && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Takes the wires off every net whose pins changed or moved since before,
# so that the next global and detailed routes lay them anew; returns their number
proc kvf_eco_unroute {before} {
  set changed 0
  dict for {name items} [kvf_net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $items} {
      continue
    }
    set net [[kvf_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  return $changed
}

# End of an ECO stage on a routed database: antennas, fill, the database and
# its figures on the extracted wires
# Violations in a detailed router report: the total and the shorts
proc kvf_drc_counts {report} {
  set total 0
  set shorts 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.*\S)\s*$} $line -> type]} {
      incr total
      if {$type eq "Short"} {
        incr shorts
      }
    }
  }
  close $handle
  return [list $total $shorts]
}

# Further calls of the detailed router on a routed design, one for each seed,
# each kept only if it leaves neither more violations nor more shorts than
# the best so far, and taken back otherwise; the router's report of the best
# stands in report. A call needs a way to be taken back (hook route_trial):
# without it the calls are left out, and said so. Returns the best counts
# and the seeds kept.
proc kvf_route_trials {report seeds args} {
  kvf_hook route_trial
  set best [kvf_drc_counts $report]
  if {[lindex $best 0] != [detailed_route_num_drvs]} {
    error "route trials: $report lists [lindex $best 0] violations, the router counted [detailed_route_num_drvs]"
  }
  set kept {}
  if {[info procs kvf_trial_begin] eq ""} {
    puts "route trials: the router has no way to take a call back, so the seeded calls are left out"
    return [list $best $kept]
  }
  set trial_report [file rootname $report]_trial.rpt
  foreach seed $seeds {
    if {[lindex $best 0] == 0} {
      break
    }
    kvf_trial_begin
    detailed_route -output_drc $trial_report {*}$args -or_seed $seed
    set counts [kvf_drc_counts $trial_report]
    if {[lindex $counts 0] != [detailed_route_num_drvs]} {
      error "route trials: $trial_report lists [lindex $counts 0] violations, the router counted [detailed_route_num_drvs]"
    }
    set keep [expr {[lindex $counts 0] <= [lindex $best 0] && [lindex $counts 1] <= [lindex $best 1] &&
      $counts ne $best}]
    kvf_trial_end $keep
    puts "route trials: seed $seed left [lindex $counts 0] violations, [lindex $counts 1] shorts,\
      [expr {$keep ? "kept" : "taken back"}]"
    if {$keep} {
      file copy -force $trial_report $report
      set best $counts
      lappend kept $seed
    }
  }
  file delete $trial_report
  return [list $best $kept]
}

proc kvf_eco_finish {stage figures} {
  check_antennas -report_file $::reports_dir/eco_antenna.rpt
  filler_placement $::fill_cells
  global_connect
  check_placement
  kvf_save $stage
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  kvf_report $stage $figures
}

# Nets with two or more pins and no wire after detailed routing
proc kvf_unrouted_nets {} {
  set count 0
  foreach net [[kvf_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Figures of a stage for the run table; extra holds further name value pairs
proc kvf_report {stage {extra {}}} {
  global reports_dir
  set block [kvf_block]
  set dbu [kvf_dbu]
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set report [open $reports_dir/$stage.metrics w]
  puts $report "stage $stage"
  puts $report "cells $cells"
  puts $report [format "area_um2 %.1f" $cell_area]
  puts $report [format "wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
  puts $report [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  puts $report [format "hold_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
  foreach {name value} $extra {
    puts $report "$name $value"
  }
  close $report
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Every row full and tapped: fill leaves no free site, and each row segment
# beside a block or macro keeps a tap. Returns the number of rows.
proc kvf_check_rows {} {
  set block [kvf_block]
  set rows [dict create]
  set rows_at [dict create]
  foreach row [$block getRows] {
    dict set rows [$row getName] [list [$row getBBox] 0 0]
    dict lappend rows_at [[$row getBBox] yMin] [$row getName]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} {
      continue
    }
    foreach name [dict get $rows_at [$box yMin]] {
      lassign [dict get $rows $name] row_box width taps
      if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
        incr width [$master getWidth]
        if {[$master getType] eq "CORE_WELLTAP"} {
          incr taps
        }
        dict set rows $name [list $row_box $width $taps]
        break
      }
    }
  }
  set gaps 0
  set untapped 0
  dict for {name entry} $rows {
    lassign $entry row_box width taps
    set free [expr {[$row_box dx] - $width}]
    if {$free != 0} {
      puts "final: row $name has [expr {$free / double([kvf_dbu])}] um free"
      incr gaps
    }
    if {$taps == 0} {
      puts "final: row $name has no tap"
      incr untapped
    }
  }
  puts "final: [dict size $rows] rows, $gaps with free sites, $untapped without a tap"
  if {$gaps > 0 || $untapped > 0} {
    error "final: rows not filled or not tapped"
  }
  return [dict size $rows]
}
