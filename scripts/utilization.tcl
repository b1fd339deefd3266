# Partition utilization from a DEF: standard cells and taps over the core less the macros and their halos

set check utilization
set halo 2.0
set limit 64.0
source [file join [file dirname [info script]] read_layout.tcl]

# Cells by kind; fill and decap cells are of class CORE SPACER
set cell_area 0.0
set tap_area 0.0
set cells 0
set taps 0
set macro_boxes {}
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
set halo_dbu [expr {round($halo * $micron)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list \
      [expr {max([$box xMin] - $halo_dbu, $core_x0)}] [expr {max([$box yMin] - $halo_dbu, $core_y0)}] \
      [expr {min([$box xMax] + $halo_dbu, $core_x1)}] [expr {min([$box yMax] + $halo_dbu, $core_y1)}]]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  fail "no standard cells in $::env(DEF)"
}

# Area under the halos: the boxes cut the core into a grid at their edges, and
# each grid square that some box covers counts once
set xs [lsort -integer -unique [concat {*}[lmap box $macro_boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $macro_boxes {list [lindex $box 1] [lindex $box 3]}]]]
set blocked 0.0
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    foreach box $macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
        set blocked [expr {$blocked + double($x1 - $x0) * ($y1 - $y0) / ($micron * $micron)}]
        break
      }
    }
  }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / ($micron * $micron)}]
set free [expr {$core_area - $blocked}]
if {$free <= 0} {
  fail "no core left beside the macros"
}

set utilization [expr {100.0 * ($cell_area + $tap_area) / $free}]
set verdict [expr {$utilization <= $limit ? "PASS" : "FAIL"}]
puts [format "%s utilization %s: %.1f%% (%d cells %.1f um2 and %d taps %.1f um2 over %.1f um2: core %.1f less %d macros with %.1f um halos %.1f), limit %.0f%%" \
  $verdict $level $utilization $cells $cell_area $taps $tap_area $free $core_area [llength $macro_boxes] $halo $blocked $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
