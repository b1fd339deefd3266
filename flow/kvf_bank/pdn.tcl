source [file join [file dirname [info script]] setup.tcl]
kvf_load 2_1_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 straps under the top's M7 pairs, M6 straps
# as the bank's supply pins, which the top's M7 straps cross. pdngen counts
# strap offsets from the core's lower left corner. The M2 rails halve the
# rails' resistance, and the vias from M1 straight up to M5 broke V1
# corner spacing beside the cells' own vias.
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_offset - $core_llx}] -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: M5 strap pairs across the M4 supply bars, one grid per macro type.
# The pairs are spread over the bars with the outer straps near both ends,
# so that the current comes down close to whichever side the top's landing
# points lie on. Over a macro the core's M5 straps give way to these.
set dbu [kvf_dbu]
set macros {}
set macro_masters {}
set macro_boxes {}
foreach inst [[kvf_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros $inst
    lappend macro_masters [[$inst getMaster] getName]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] \
      [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] \
      [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}

set pair_width [expr {2 * $macro_strap_width + $macro_strap_spacing}]
foreach master [lsort -unique $macro_masters] {
  set bars [[[[ord::get_db] findMaster $master] findMTerm VDD] getBBox]
  set start [expr {[$bars xMin] / double($dbu)}]
  set span [expr {([$bars xMax] - [$bars xMin]) / double($dbu)}]
  set pairs [expr {int(floor(($span - 2 * $macro_strap_margin - $pair_width) / $macro_strap_pitch)) + 1}]
  set margin [expr {($span - ($pairs - 1) * $macro_strap_pitch - $pair_width) / 2}]

  # pdngen counts a macro strap's offset from the macro's edge
  set offset [expr {$start + $margin + $macro_strap_width / 2}]
  puts [format "macro grid %-20s %d pairs, outer straps %.3f um inside the bars' ends" $master $pairs $margin]

  define_pdn_grid -name macro_$master -macro -cells [list "^${master}\$"] -voltage_domains CORE \
    -grid_over_pg_pins -halo 0
  add_pdn_stripe -grid macro_$master -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
    -pitch $macro_strap_pitch -offset $offset -starts_with POWER
  add_pdn_connect -grid macro_$master -layers {M4 M5}
  add_pdn_connect -grid macro_$master -layers {M5 M6}
}

pdngen

# Rows beside a macro end at its halo, so their rails are fed from one side
# only. Where the core pair halfway between two of the regular ones falls
# within half a pitch of a macro's halo, it is added over that macro's
# height. pdngen cannot limit a core strap to part of the core, so these are
# drawn here and then joined to the rails and the M6 straps as an existing
# grid.
set reach [expr {$m5_strap_pitch / 2}]
set side_pairs {}
for {set x [expr {$m5_strap_offset - $reach}]} {$x < $core_urx} {set x [expr {$x + $m5_strap_pitch}]} {
  set x0 [expr {$x - $m5_strap_width / 2}]
  set x1 [expr {$x + $m5_strap_spacing + 1.5 * $m5_strap_width}]
  if {$x0 < $core_llx || $x1 > $core_urx} {
    continue
  }
  set y0 {}
  set y1 {}
  set covered 0
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1} {
      set covered 1
      break
    }
    if {($x1 <= $bx0 && $bx0 - $x1 < $reach) || ($x0 >= $bx1 && $x0 - $bx1 < $reach)} {
      set y0 [expr {$y0 eq {} ? $by0 : min($y0, $by0)}]
      set y1 [expr {$y1 eq {} ? $by1 : max($y1, $by1)}]
    }
  }
  if {$covered || $y0 eq {}} {
    continue
  }

  # From the rail below to the rail above, and past both by half a strap
  # width, which holds the vias' M5 pads
  set past [expr {$m5_strap_width / 2}]
  set y0 [expr {max($core_lly, $core_lly + floor(($y0 - $core_lly) / $row_height + 1e-6) * $row_height) - $past}]
  set y1 [expr {min($core_ury, $core_lly + ceil(($y1 - $core_lly) / $row_height - 1e-6) * $row_height) + $past}]
  lappend side_pairs [list $x $y0 $y1]
}

# Second M6 straps: the M6 pins alone carry a macro's current from the top's
# landing points, and a macro with no landing point over it can sit several
# um from the nearest one. Where that landing point lies more than a macro
# strap pitch beyond the macro's outer strap of the net, each M6 pin over the
# macro gets a second strap of its net beside it, on the side away from the
# pair, from the outer strap to the core strap nearest the landing point.
set m5_boxes(VDD) {}
set m5_boxes(VSS) {}
foreach net {VDD VSS} {
  foreach wire [[[kvf_block] findNet $net] getSWires] {
    foreach sbox [$wire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
        lappend m5_boxes($net) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

set pair_shift [expr {$m6_strap_width + $m6_strap_spacing}]
set second_straps {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  foreach net {VDD VSS} m7_shift [list 0.0 [expr {$m7_strap_width + $m7_strap_spacing}]] \
      m5_shift [list 0.0 [expr {$m5_strap_width + $m5_strap_spacing}]] \
      m6_shift [list 0.0 $pair_shift] side [list -1 1] {
    set straps {}
    foreach m5_box $m5_boxes($net) {
      lassign $m5_box bx0 by0 bx1 by1
      if {$bx0 >= [$box xMin] && $bx1 <= [$box xMax] && $by0 >= [$box yMin] && $by1 <= [$box yMax]} {
        lappend straps [expr {($bx0 + $bx1) / 2.0 / $dbu}]
      }
    }
    set straps [lsort -real $straps]
    if {$straps eq {}} {
      continue
    }

    # Nearest landing point on either side; none if one lies over the macro
    set west {}
    set east {}
    for {set x [expr {$m7_strap_offset + $m7_shift}]} {$x < $die_width} {set x [expr {$x + $m7_strap_pitch}]} {
      if {$x < $x0} {
        set west $x
      } elseif {$x <= $x1} {
        set west {}
        set east {}
        break
      } elseif {$east eq {}} {
        set east $x
      }
    }
    set reach {}
    if {$west ne {}} {
      lappend reach [list [expr {[lindex $straps 0] - $west}] $west [lindex $straps 0]]
    }
    if {$east ne {}} {
      lappend reach [list [expr {$east - [lindex $straps end]}] $east [lindex $straps end]]
    }
    if {$reach eq {}} {
      continue
    }
    lassign [lindex [lsort -real -index 0 $reach] 0] distance landing outer
    if {$distance <= $macro_strap_pitch} {
      continue
    }
    set k [expr {round(($landing - $m5_strap_offset - $m5_shift) / $m5_strap_pitch)}]
    set core [expr {$m5_strap_offset + $m5_shift + $k * $m5_strap_pitch}]

    for {set y [expr {$core_lly + $m6_strap_offset + $m6_shift}]} {$y < $core_ury} {set y [expr {$y + $m6_strap_pitch}]} {
      if {$y < $y0 || $y > $y1} {
        continue
      }
      set found 0
      foreach m5_box $m5_boxes($net) {
        lassign $m5_box bx0 by0 bx1 by1
        if {$bx0 <= $core * $dbu && $bx1 >= $core * $dbu && $by0 <= $y * $dbu && $by1 >= $y * $dbu} {
          set found 1
          break
        }
      }
      if {!$found} {
        continue
      }
      set centre [expr {$y + $side * $pair_shift}]
      lappend second_straps [list $net [expr {min($outer, $core) - $macro_strap_width / 2}] \
        [expr {$centre - $m6_strap_width / 2}] [expr {max($outer, $core) + $macro_strap_width / 2}] \
        [expr {$centre + $m6_strap_width / 2}]]
    }
    puts [format "macro %s: second M6 straps of %s from %.3f to %.3f um, landing point %.3f um" \
      [$inst getName] $net $outer $core $landing]
  }
}

set tech [ord::get_db_tech]
foreach net {VDD VSS} {
  set wires($net) [odb::dbSWire_create [[kvf_block] findNet $net] ROUTED]
}
foreach net {VDD VSS} shift [list 0.0 [expr {$m5_strap_width + $m5_strap_spacing}]] {
  foreach pair $side_pairs {
    lassign $pair x y0 y1
    set centre [expr {$x + $shift}]
    odb::dbSBox_create $wires($net) [$tech findLayer M5] \
      [expr {round(($centre - $m5_strap_width / 2) * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round(($centre + $m5_strap_width / 2) * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
  }
}
foreach pair $side_pairs {
  puts [format "core pair beside a macro at %.3f um, %.3f to %.3f um" {*}$pair]
}
# The second straps are block wires, not stripes: the drop run's feed points
# are taken from the bank's M6 stripes, which are its pins
foreach shape $second_straps {
  lassign $shape net sx0 sy0 sx1 sy1
  odb::dbSBox_create $wires($net) [$tech findLayer M6] [expr {round($sx0 * $dbu)}] [expr {round($sy0 * $dbu)}] \
    [expr {round($sx1 * $dbu)}] [expr {round($sy1 * $dbu)}] BLOCKWIRE
}

pdngen -reset
define_pdn_grid -existing -name side
add_pdn_connect -grid side -layers {M2 M5}
add_pdn_connect -grid side -layers {M5 M6}
pdngen

# The macros' M4 supply bars are 96 nm tall, and pdngen fills each bar's
# crossing with an M5 strap by a two-row via whose M4 pad is as tall. The rule
# deck forbids an M4 width that is an even multiple of 24 nm, so each of those
# vias is replaced by one row of the same wide cut in a 72 nm pad.
set block [kvf_block]
set tech [[ord::get_db] getTech]
set bar_via [odb::dbVia_create $block bar_via45_216_72]
odb::dbBox_create $bar_via [$tech findLayer M4] -108 -36 108 36
odb::dbBox_create $bar_via [$tech findLayer V4] -108 -12 108 12
odb::dbBox_create $bar_via [$tech findLayer M5] -108 -12 108 12
set replaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![string match via4_5_216_96_2_* [$via getName]]} {
        continue
      }
      lassign [$box getViaXY] x y
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $bar_via $x $y $type
      incr replaced
    }
  }
}
puts "pdn: $replaced macro bar vias in one row"
if {$replaced == 0} {
  error "pdn: no two-row macro bar via found to replace"
}

check_power_grid -net VDD
check_power_grid -net VSS

# Feed points for the bank's own drop run: where the top's M7 straps cross
# the bank's M6 strap pins, net by net, in bank coordinates
set sources [open $reports_dir/supply_sources.txt w]
foreach net {VDD VSS} m7_shift [list 0.0 [expr {$m7_strap_width + $m7_strap_spacing}]] \
    m6_shift [list 0.0 [expr {$m6_strap_width + $m6_strap_spacing}]] {
  set points {}
  for {set x [expr {$m7_strap_offset + $m7_shift}]} {$x < $die_width} {set x [expr {$x + $m7_strap_pitch}]} {
    for {set y [expr {$core_lly + $m6_strap_offset + $m6_shift}]} {$y < $core_ury} {set y [expr {$y + $m6_strap_pitch}]} {
      lappend points [format {["M6", %.3f, %.3f]} $x $y]
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

kvf_save 2_2_pdn
