# Floorplan and scan rules on a placed level: openroad -exit scripts/check_floorplan.tcl
# Environment: LEVEL (kvf_bank or kvf_top), REV, DEF, LEFS (the macros' and blocks'),
# SETTINGS (the level's flow settings), PLATFORM_DIR, and TOP_LAYER (sign-off's).

set level $::env(LEVEL)
set rev $::env(REV)
set failures 0
set checks 0

proc fail {rule text} {
  global failures
  incr failures
  puts "FAIL $rule: $text"
}

proc pass {rule text} {
  puts "pass $rule: $text"
}

proc check {rule ok text} {
  global checks
  incr checks
  if {$ok} {
    pass $rule $text
  } else {
    fail $rule $text
  }
}

# Settings, read in a safe interpreter so that nothing of the flow runs
set settings [interp create -safe]
interp eval $settings {
  proc source {args} {}
  proc set_thread_count {args} {}
  proc file {args} { return . }
  rename info settings_info
  proc info {args} {
    if {[lindex $args 0] eq "script"} {
      return .
    }
    return [uplevel 1 [list settings_info {*}$args]]
  }
}
interp alias $settings kvf_snap {} kvf_snap
proc kvf_snap {value step {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
interp eval $settings [list set platform_dir $::env(PLATFORM_DIR)]
interp eval $settings {set ::env(BANK_DIR) .}
foreach name {TOP_M6_BAND} {
  if {[info exists ::env($name)]} {
    interp eval $settings [list set ::env($name) $::env($name)]
  }
}
foreach file [list [file join [file dirname $::env(SETTINGS)] .. common supply.tcl] $::env(SETTINGS)] {
  set handle [open $file]
  interp eval $settings [read $handle]
  close $handle
}
proc setting {name} {
  return [interp eval $::settings [list set $name]]
}

# Layout
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# Area of a union of boxes {x0 y0 x1 y1}, by cutting it at every edge
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $xa && $x1 >= $xb} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set top -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $top} {
        set covered [expr {$covered + $y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        set covered [expr {$covered + $y1 - $top}]
        set top $y1
      }
    }
    set area [expr {$area + ($xb - $xa) * $covered}]
  }
  return $area
}

proc macro_box {inst {halo 0.0}} {
  set box [$inst getBBox]
  return [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}

proc clip {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {max($x0, $::core_x0)}] [expr {max($y0, $::core_y0)}] \
    [expr {min($x1, $::core_x1)}] [expr {min($y1, $::core_y1)}]]
}

# Ports by side, layer and position
proc port_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set layer [[$box getTechLayer] getName]
      set side inside
      if {abs($y - $::die_y0) < 0.5} { set side south }
      if {abs($y - $::die_y1) < 0.5} { set side north }
      if {abs($x - $::die_x0) < 0.5} { set side west }
      if {abs($x - $::die_x1) < 0.5} { set side east }
      return [list $side $layer $x $y]
    }
  }
  return {}
}

proc signal_ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Pins of each group lie on one side and layer, and the groups follow in order
proc check_pin_groups {rule groups side layer} {
  set previous_end -1e9
  set previous {}
  foreach group $groups {
    set low 1e9
    set high -1e9
    set bad {}
    set count 0
    foreach pattern $group {
      foreach name [signal_ports $pattern] {
        incr count
        set place [port_place $name]
        if {[llength $place] == 0} {
          lappend bad "$name unplaced"
          continue
        }
        lassign $place pin_side pin_layer x y
        if {$pin_side ne $side || $pin_layer ne $layer} {
          lappend bad "$name on $pin_side $pin_layer"
        }
        set position [expr {$side in {south north} ? $x : $y}]
        set low [expr {min($low, $position)}]
        set high [expr {max($high, $position)}]
      }
    }
    check $rule [expr {$count > 0 && [llength $bad] == 0}] \
      "$count pins of {$group} on the $side edge on $layer[expr {[llength $bad] ? ": [lrange $bad 0 4]" : ""}]"
    if {$previous ne ""} {
      check $rule [expr {$low > $previous_end}] \
        [format "{%s} from %.3f follows {%s} ending at %.3f" $group $low $previous $previous_end]
    }
    set previous_end $high
    set previous $group
  }
}

# Standard cells under a keep-out, counted by their centres
proc cells_inside {box} {
  lassign $box x0 y0 x1 y1
  set count 0
  set first {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set x [um [expr {([$cell xMin] + [$cell xMax]) / 2}]]
    set y [um [expr {([$cell yMin] + [$cell yMax]) / 2}]]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr count
      if {$first eq ""} {
        set first [$inst getName]
      }
    }
  }
  return [list $count $first]
}

# Routing layers of the flow against sign-off's top layer
proc check_layers {} {
  set top $::env(TOP_LAYER)
  foreach name {signal_layers clock_layers} {
    set range [setting $name]
    set highest [lindex [split $range -] end]
    check layers [expr {$highest eq $top}] "$name $range ends on $highest, sign-off's top layer is $top"
  }
  set above {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set limit [[[$::block getTech] findLayer $top] getRoutingLevel]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend above [$net getName]
        break
      }
    }
  }
  check layers [expr {[llength $above] == 0}] "[llength $above] signal nets wired above $top"
}

# Scan chains traced in the netlist, through buffers and inverters
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return {}
}

proc scan_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none $inversions]
    }
    if {[string match *dbBTerm* $driver]} {
      return [list port:[$driver getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop:[$inst getName] $inversions]
    }
    if {[[$inst getMaster] isBlock]} {
      return [list block:[$inst getName]/[[$driver getMTerm] getName] $inversions]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell:[$inst getName] $inversions]
    }
  }
  return [list none $inversions]
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      return none
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return cell:[$cell getName]
    }
  }
  return none
}

proc check_chains {chains no_end_patterns} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set plain 0
  foreach inst [$::block getInsts] {
    if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  check chains [expr {$plain == 0}] "$plain plain flops left unswapped, [llength $flops] scan flops"

  # Successor of each link: the flop whose SI a flop or a scan input feeds
  set next [dict create]
  set bad {}
  set enable_bad 0
  foreach inst $flops {
    lassign [scan_source [$inst findITerm SI]] source -
    if {[dict exists $next $source]} {
      lappend bad "$source feeds two SI pins"
    }
    dict set next $source $inst
    lassign [scan_source [$inst findITerm SE]] enable -
    if {$enable ne "port:scan_en"} {
      incr enable_bad
    }
  }
  check chains [expr {$enable_bad == 0}] "$enable_bad scan flops whose SE is not reached from scan_en"

  # A chain may pass through a block's own chain, from its scan_in to its scan_out pin
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> index] && [$iterm getNet] ne "NULL"} {
        lassign [scan_source $iterm] source -
        dict set next $source [list block [$inst getName] "scan_out\[$index\]"]
      }
    }
  }

  set seen 0
  set lengths {}
  set through {}
  set domains [dict create]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set source "port:scan_in\[$chain\]"
    set length 0
    set last {}
    while {[dict exists $next $source]} {
      set successor [dict get $next $source]
      if {[lindex $successor 0] eq "block"} {
        lassign $successor - name pin
        lappend through "$chain:$name"
        foreach pattern $no_end_patterns {
          if {$last ne "" && [string match $pattern [string map {\\ ""} [$last getName]]]} {
            lappend bad "chain $chain leaves [$last getName], a synchroniser's first stage, for $name"
          }
        }
        set source block:$name/$pin
        set last {}
        continue
      }
      set inst $successor
      set last $inst
      incr length
      dict set domains $chain [clock_of $inst] 1
      set source flop:[$inst getName]
      if {$length > [llength $flops]} {
        lappend bad "chain $chain loops"
        break
      }
    }
    incr seen $length
    lappend lengths $length
    set out [$::block findBTerm "scan_out\[$chain\]"]
    set end [expr {$out eq "NULL" ? "none" : [scan_source_port $out]}]
    if {$last eq "" && $end eq $source && [string match block:* $source]} {
      continue
    }
    if {$last eq "" || $end ne "flop:[$last getName]"} {
      lappend bad "scan_out\[$chain\] is driven by $end, not by the chain's last flop"
    } else {
      foreach pattern $no_end_patterns {
        if {[string match $pattern [string map {\\ ""} [$last getName]]]} {
          lappend bad "chain $chain ends on [$last getName], a synchroniser's first stage"
        }
      }
    }
  }
  if {[llength $through] > 0} {
    pass chains "[llength $through] chains continue through block chains: [lrange $through 0 3] ..."
  }
  set mixed {}
  dict for {chain clocks} $domains {
    if {[dict size $clocks] != 1} {
      lappend mixed "$chain: [dict keys $clocks]"
    }
  }
  check chains [expr {[llength $mixed] == 0}] "chains on more than one clock: [expr {[llength $mixed] ? $mixed : "none"}]"
  check chains [expr {$seen == [llength $flops]}] "$chains chains hold $seen of [llength $flops] scan flops, lengths $lengths"
  # Chains of the main clock are balanced; a chain kept for another clock is as long as its flops
  set counts [dict create]
  dict for {chain clocks} $domains {
    dict incr counts [lindex [dict keys $clocks] 0]
  }
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set balanced {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {[dict exists $domains $chain] && [lindex [dict keys [dict get $domains $chain]] 0] eq $main} {
      lappend balanced [lindex $lengths $chain]
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced]}]
  check chains [expr {$spread <= 1}] "the [llength $balanced] chains on $main differ in length by $spread"
  check chains [expr {[llength $bad] == 0}] "chain links: [expr {[llength $bad] ? [lrange $bad 0 4] : "each scan input reaches its scan output"}]"
}

proc scan_source_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return none
  }
  set driver [driver_of $net]
  if {$driver eq "" || [string match *dbBTerm* $driver]} {
    return none
  }
  set probe [[$driver getInst] getName]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return flop:[$inst getName]
  }
  if {[[$inst getMaster] isBlock]} {
    return block:[$inst getName]/[[$driver getMTerm] getName]
  }
  if {[regexp {^(BUF|HB|INV)} $master]} {
    return [lindex [scan_source [$inst findITerm A]] 0]
  }
  return cell:$probe
}

if {$level eq "kvf_bank"} {
  # Partition utilization: cells and taps over the core less the macros and their halos
  set halo [setting macro_halo]
  set halo_boxes [lmap inst $macros {clip [macro_box $inst $halo]}]
  set blocked [union_area $halo_boxes]
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $blocked)}]
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set counted [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  # The p2m bank adds 8% of logic in the same outline, so base stays at 64 / 1.08
  set limit [expr {$rev eq "p2m" ? 64.0 : 64.0 / 1.08}]
  check utilization [expr {$utilization <= $limit}] [format \
    "partition utilization %.1f%% (%.1f um2 of cells and taps over %.1f um2 of core less %.1f um2 of macros and halos), limit %.1f%%; with macros %.1f%%" \
    $utilization $cell_area $core_area $blocked $limit $counted]

  # Macros: caches on the side edges, slot memory on the north edge, pins toward the logic
  set expected {fakeram_256x128 {east {R0 MX}} fakeram_256x64 {west {MY R180}} fakeregfile_128x64 {north {R0 MY}}}
  set count [dict create]
  foreach inst $macros {
    set name [[$inst getMaster] getName]
    dict incr count $name
    if {![dict exists $expected $name]} {
      fail macros "[$inst getName] is an unexpected block $name"
      continue
    }
    lassign [dict get $expected $name] edge orientations
    lassign [macro_box $inst] x0 y0 x1 y1
    set orient [$inst getOrient]
    switch $edge {
      east { set gap [expr {$core_x1 - $x1}] }
      west { set gap [expr {$x0 - $core_x0}] }
      north { set gap [expr {$core_y1 - $y1}] }
    }
    check macros [expr {$gap >= -1e-3 && $gap < 0.1 && $orient in $orientations}] \
      [format "%s (%s) %s, %.3f um from the %s core edge, pins toward the logic in %s" \
        [$inst getName] $name $orient $gap $edge $orientations]
  }
  check macros [expr {[dict get $count fakeram_256x128] == 1 && [dict get $count fakeram_256x64] == 2 \
    && [dict get $count fakeregfile_128x64] == 4}] "macro count [dict get $count]"

  # Keep-outs: no cell under a macro halo, the slot gaps thinned out
  foreach inst $macros {
    lassign [cells_inside [clip [macro_box $inst $halo]]] inside first
    check keepouts [expr {$inside == 0}] "$inside cells under the halo of [$inst getName][expr {$inside ? ", such as $first" : ""}]"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set region [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lassign [cells_inside $region] inside -
    set area [expr {([lindex $region 2] - [lindex $region 0]) * ([lindex $region 3] - [lindex $region 1])}]
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller]} { continue }
      set cell [$inst getBBox]
      set x [um [expr {([$cell xMin] + [$cell xMax]) / 2}]]
      set y [um [expr {([$cell yMin] + [$cell yMax]) / 2}]]
      lassign $region x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set limit [$blockage getMaxDensity]
    check keepouts [expr {100.0 * $used / $area <= $limit + 5}] [format "blockage at %s holds %.0f%% cells, limit %.0f%%" $region [expr {100.0 * $used / $area}] $limit]
  }

  # Pins: every signal pin on the south edge on M5, in the groups' order, clock in the middle
  check_pin_groups pins [setting pin_groups] south [setting pin_layer]
  set all [signal_ports *]
  set grouped 0
  foreach group [setting pin_groups] {
    foreach pattern $group {
      incr grouped [llength [signal_ports $pattern]]
    }
  }
  check pins [expr {$grouped == [llength $all]}] "$grouped of [llength $all] signal pins fall in a group"
  lassign [port_place core_clk] - - clock_x -
  set middle [expr {($die_x0 + $die_x1) / 2}]
  check pins [expr {abs($clock_x - $middle) <= 1.0}] [format "core_clk at %.3f, the middle at %.3f" $clock_x $middle]
  set strap_bad {}
  foreach name $all {
    lassign [port_place $name] - - x -
    foreach keepout [interp eval $settings [list kvf_strap_keepouts $die_x1]] {
      lassign $keepout x0 x1
      if {$x >= $x0 && $x <= $x1} {
        lappend strap_bad $name
      }
    }
  }
  check keepouts [expr {[llength $strap_bad] == 0}] "[llength $strap_bad] pins under the M5 and M7 strap windows"

  check_layers
  check_chains [setting scan_chains] [setting scan_no_chain_end]
} else {
  # Banks in two rows of four, flush with the west, east and north edges
  set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
  check banks [expr {[llength $banks] == 8}] "[llength $banks] banks placed"
  set xs {}
  set ys {}
  foreach inst $banks {
    lassign [macro_box $inst] x0 y0 x1 y1
    lappend xs [list $x0 $x1]
    lappend ys [list $y0 $y1]
  }
  # Both rows' pin edges face the row channel: the south row mirrored, the north row upright
  set south_row_y [lindex [lsort -real [lmap span $ys {lindex $span 0}]] 0]
  foreach inst $banks {
    lassign [macro_box $inst] x0 y0 x1 y1
    set facing [expr {abs($y0 - $south_row_y) < 1e-3 ? "MX" : "R0"}]
    check banks [expr {[$inst getOrient] eq $facing}] "[$inst getName] [$inst getOrient], its pin edge faces the row channel"
  }
  set columns [lsort -real -unique [lmap span $xs {lindex $span 0}]]
  set rows [lsort -real -unique [lmap span $ys {lindex $span 0}]]
  check banks [expr {[llength $columns] == 4 && [llength $rows] == 2}] "columns at $columns, rows at $rows"
  lassign [macro_box [lindex $banks 0]] bx0 by0 bx1 by1
  set width [expr {$bx1 - $bx0}]
  set height [expr {$by1 - $by0}]
  check outline [expr {abs(($die_x1 - $die_x0) - 2 * ($die_y1 - $die_y0)) < 0.01}] \
    [format "die %.3f x %.3f um, twice as wide as tall" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
  check banks [expr {abs([lindex $columns 0] - $die_x0) < 1e-3 && abs([lindex $columns end] + $width - $die_x1) < 1e-3 \
    && abs([lindex $rows end] + $height - $die_y1) < 1e-3}] "banks flush with the west, east and north edges"

  # Channels: three between columns in each row, the row channel and the south channel
  set channels {}
  for {set i 0} {$i < 3} {incr i} {
    lappend channels "column $i/[expr {$i + 1}]" [expr {[lindex $columns [expr {$i + 1}]] - [lindex $columns $i] - $width}]
  }
  lappend channels row [expr {[lindex $rows 1] - [lindex $rows 0] - $height}]
  lappend channels south [expr {[lindex $rows 0] - $die_y0}]
  foreach {name value} $channels {
    check channels [expr {$value > 0 && $value <= 12.0}] [format "%s channel %.3f um, limit 12" $name $value]
  }

  # Pins: the wide buses on the south edge in the pin order, the rest on M7 over the middle two north banks
  check_pin_groups pins [setting south_pin_groups] south [setting south_pin_layer]
  check_pin_groups pins [setting north_pin_groups] north [setting north_pin_layer]
  set span_x0 [lindex $columns 1]
  set span_x1 [expr {[lindex $columns 2] + $width}]
  set outside {}
  foreach group [setting north_pin_groups] {
    foreach pattern $group {
      foreach name [signal_ports $pattern] {
        lassign [port_place $name] - - x -
        if {$x < $span_x0 || $x > $span_x1} {
          lappend outside $name
        }
      }
    }
  }
  check pins [expr {[llength $outside] == 0}] [format "%d north pins outside the middle two banks (%.3f to %.3f)" [llength $outside] $span_x0 $span_x1]

  check_layers
  check_chains [setting scan_chains] [setting scan_no_chain_end]
}

puts "check_floorplan $level-$rev: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
