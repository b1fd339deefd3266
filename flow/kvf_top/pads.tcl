# Supply via pads on M3 with edges over 36 nm.
#
# The rails reach the M7 straps through stacks of two cuts side by side, and
# the M3 pad of such a stack is 108 nm wide and 34 nm tall: a wrong-way shape
# on the vertical layer whose two 34 nm sides face the next M3 tracks. The
# kit's rules ask 25 nm between an edge of 36 nm or less and an edge over
# 36 nm, but the technology LEF gives the router 18 nm there, so every signal
# wire on the track beside a stack breaks the rule. Each such pad gets a box of
# its own net over it, 37 or 38 nm tall, so that its sides are edges over
# 36 nm, to which 18 nm applies.
#
# A taller pad comes nearer to the signal wires that end above or below it,
# on its own tracks or the next ones, where a via on an M2 or M4 track leaves
# the line end. Growing every pad 2 nm each way gave 49 line ends at 24 nm
# from a pad (the kit asks 25), and 44 items of the router's own rules, which
# the routing check lists: line ends 30 nm from a pad's corner (its keep-out
# is 31 nm there) and wire corners 18 nm from a pad's corner on the next
# track (20 nm). So each side grows only as far as every such line end keeps
# each of those spacings that it keeps now; a pad grows 4 nm in all, or 3
# where the sides leave no more, and one that cannot reach 37 nm so is left
# as it is, and counted. With these sides no line end of the route
# comes nearer than 25 nm, so the boxes go onto the routed database in the
# final stage, with no router call after them. Drawn before the detailed
# route, they changed its outcome in the crowded south channel (565
# violations to 1,558 at the end of its rounds), and before the rail stage's
# router calls, 98 violations to 120. A pad that a box of its net already
# makes long, as in the p2m top, which starts from the base's final
# database, is left as it is.

set pad_layer_name M3
set pad_short_edge 36
set pad_height 38
# Spacings that a line end keeps from a pad and must go on keeping: the
# router's corner spacing (20 nm, at a line end on the next track), the kit's
# 25 nm from a line end to a longer edge, and the 31 nm of the router's keep-out
# at a line end's corners
set pad_end_spaces {20 25 31}
# Tracks on which a via leaves an M3 line end: {layer via} pairs
set pad_end_vias {{M2 VIA23} {M4 VIA34}}

proc kvf_via_boxes {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return [$via getBoxes]
}

# M3 line ends that vias on the tracks of VIAS (pairs of track layer and via
# name) could leave near the span LOW to HIGH: {gaps above HIGH} {gaps below LOW}
proc kvf_pad_end_gaps {ends low high reach} {
  set above {}
  set below {}
  foreach end $ends {
    lassign $end tracks via_low via_high
    set first [lsearch -sorted -integer -bisect $tracks [expr {$low - $reach}]]
    for {set i [expr {max($first, 0)}]} {$i < [llength $tracks]} {incr i} {
      set track [lindex $tracks $i]
      if {$track > $high + $reach} {
        break
      }
      if {$track + $via_low >= $high} {
        lappend above [expr {$track + $via_low - $high}]
      } elseif {$track + $via_high <= $low} {
        lappend below [expr {$low - $track - $via_high}]
      }
    }
  }
  return [list $above $below]
}

# Whether one of BOXES (a dict from each box's x span to its y spans) covers
# the span X0 to X1 and Y0 to Y1
proc kvf_covered {boxes x0 y0 x1 y1} {
  if {![dict exists $boxes [list $x0 $x1]]} {
    return 0
  }
  foreach span [dict get $boxes [list $x0 $x1]] {
    lassign $span by0 by1
    if {$by0 <= $y0 && $by1 >= $y1} {
      return 1
    }
  }
  return 0
}

# How far a pad side may grow: up to LIMIT, while no gap in GAPS crosses a
# spacing in SPACES that it keeps now
proc kvf_pad_room {gaps spaces limit} {
  set room $limit
  foreach gap $gaps {
    set kept [lmap space $spaces {expr {$space <= $gap ? $space : [continue]}}]
    if {[llength $kept] > 0} {
      set room [expr {min($room, $gap - [tcl::mathfunc::max {*}$kept])}]
    }
  }
  return $room
}

# Adds the boxes for the via pads of NETS on LAYER_NAME whose vertical edges
# are SHORT_EDGE or shorter, HEIGHT tall where the line ends leave room, and
# at least one over SHORT_EDGE; returns the number of boxes added
proc kvf_long_pads {nets layer_name short_edge height} {
  global pad_end_spaces pad_end_vias
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pads: no layer $layer_name"
  }
  set nm [expr {[$block getDefUnits] / 1000.0}]
  set short [expr {round($short_edge * $nm)}]
  set tall [expr {round($height * $nm)}]
  set spaces [lmap space $pad_end_spaces {expr {round($space * $nm)}}]
  set ends {}
  foreach pair $pad_end_vias {
    lassign $pair track_layer via_name
    set grid [$block findTrackGrid [$tech findLayer $track_layer]]
    set via [$tech findVia $via_name]
    if {$grid eq "NULL" || $via eq "NULL"} {
      error "pads: no $track_layer tracks or no via $via_name"
    }
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend ends [list [lsort -integer [$grid getGridY]] [$box yMin] [$box yMax]]
      }
    }
  }
  set added 0
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "pads: no net $net_name"
    }
    # A stack's two vias both have a pad on the layer: one box for each
    # stack, over both pads
    set pads [dict create]
    set long_boxes [dict create]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox getDY] > $short} {
          dict lappend long_boxes [list [$sbox xMin] [$sbox xMax]] [list [$sbox yMin] [$sbox yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        lassign [$sbox getViaXY] x y
        foreach box [kvf_via_boxes $sbox] {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          set box_tall [expr {[$box yMax] - [$box yMin]}]
          set box_wide [expr {[$box xMax] - [$box xMin]}]
          if {$box_tall > $short || $box_wide <= $box_tall} {
            continue
          }
          set edges [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          if {[dict exists $pads [list $x $y]]} {
            lassign [dict get $pads [list $x $y]] - - x0 y0 x1 y1
            set edges [list [expr {min([lindex $edges 0], $x0)}] [expr {min([lindex $edges 1], $y0)}] \
              [expr {max([lindex $edges 2], $x1)}] [expr {max([lindex $edges 3], $y1)}]]
          }
          dict set pads [list $x $y] [list $swire [$sbox getWireShapeType] {*}$edges]
        }
      }
    }
    set left 0
    set made 0
    set kinds [dict create]
    dict for {place pad} $pads {
      lassign $pad swire shape x0 y0 x1 y1
      if {[kvf_covered $long_boxes $x0 $y0 $x1 $y1]} {
        incr made
        continue
      }
      set grow [expr {$tall - ($y1 - $y0)}]
      set least [expr {$short + 1 - ($y1 - $y0)}]
      lassign [kvf_pad_end_gaps $ends $y0 $y1 [expr {2 * $tall}]] above below
      set up_room [kvf_pad_room $above $spaces $grow]
      set down_room [kvf_pad_room $below $spaces $grow]
      set up [expr {min($up_room, $grow / 2)}]
      set down [expr {min($down_room, $grow - $up)}]
      set up [expr {min($up_room, $grow - $down)}]
      if {$up + $down < $least} {
        incr left
        continue
      }
      dict incr kinds "$up/$down"
      odb::dbSBox_create $swire $layer $x0 [expr {$y0 - $down}] $x1 [expr {$y1 + $up}] $shape
      incr added
    }
    set grown [lmap {kind count} [dict get $kinds] {string cat "$count grown $kind" " nm up/down"}]
    if {$grown eq ""} {
      set grown [list "none grown"]
    }
    puts [format "pads: %s, %d %s via pads under %d nm, %d made long before, %s; %d left, with no room" \
      $net_name [dict size $pads] $layer_name [expr {$short_edge + 1}] $made [join $grown ", "] $left]
  }
  return $added
}
