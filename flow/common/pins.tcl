# Pins in ordered groups along one edge, on a fixed pitch, clear of keep-outs

# Ports matching a pattern, bits in ascending order
proc kvf_ports {pattern} {
  set names {}
  foreach bterm [[kvf_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort -command kvf_compare_ports $names]
}

proc kvf_compare_ports {a b} {
  regexp {^([^\[]*)(\[(\d+)\])?$} $a -> base_a - index_a
  regexp {^([^\[]*)(\[(\d+)\])?$} $b -> base_b - index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$index_a eq ""} { set index_a -1 }
  if {$index_b eq ""} { set index_b -1 }
  return [expr {$index_a - $index_b}]
}

proc kvf_group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach name [kvf_ports $pattern] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Slots from x_start to x_end at the pitch, from the track origin, leaving out
# each keep-out {x0 x1}
proc kvf_pin_slots {x_start x_end pitch origin keepouts} {
  set slots {}
  set first [expr {int(ceil(($x_start - $origin) / $pitch - 1e-6))}]
  for {set k $first} {$origin + $k * $pitch <= $x_end + 1e-6} {incr k} {
    set x [expr {$origin + $k * $pitch}]
    set free 1
    foreach keepout $keepouts {
      lassign $keepout x0 x1
      if {$x >= $x0 && $x <= $x1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots $x
    }
  }
  return $slots
}

# Groups west to east along a horizontal edge; the anchor port takes the slot
# nearest anchor_x, the groups before it fill westward and the rest eastward,
# with gap empty slots between groups. With no anchor port the whole row is
# centred in the slots.
proc kvf_place_pin_groups {groups slots edge_y layer pin_size gap anchor anchor_x} {
  set anchor_group -1
  set ordered {}
  foreach group $groups {
    set names [kvf_group_ports $group]
    if {[llength $names] == 0} {
      error "pins: no port matches $group"
    }
    if {$anchor in $names} {
      set anchor_group [llength $ordered]
    }
    lappend ordered $names
  }
  if {$anchor eq ""} {
    set total [expr {-$gap}]
    foreach names $ordered {
      incr total [expr {[llength $names] + $gap}]
    }
    set anchor_group 0
    set anchor [lindex $ordered 0 0]
    set anchor_slot [expr {([llength $slots] - $total) / 2}]
  } elseif {$anchor_group < 0} {
    error "pins: anchor $anchor is in no group"
  } else {
    set anchor_slot 0
    set best 1e9
    for {set i 0} {$i < [llength $slots]} {incr i} {
      set distance [expr {abs([lindex $slots $i] - $anchor_x)}]
      if {$distance < $best} {
        set best $distance
        set anchor_slot $i
      }
    }
  }

  set names [lindex $ordered $anchor_group]
  set position [expr {$anchor_slot - [lsearch $names $anchor]}]
  set placement {}
  set east $position
  for {set g $anchor_group} {$g < [llength $ordered]} {incr g} {
    foreach name [lindex $ordered $g] {
      lappend placement $name $east
      incr east
    }
    incr east $gap
  }
  set west [expr {$position - $gap}]
  for {set g [expr {$anchor_group - 1}]} {$g >= 0} {incr g -1} {
    foreach name [lreverse [lindex $ordered $g]] {
      incr west -1
      lappend placement $name $west
    }
    incr west -$gap
  }
  if {$west < 0 || $east - $gap > [llength $slots]} {
    error "pins: [llength $slots] slots are too few (need [expr {$east - $west - $gap}])"
  }

  foreach {name slot} $placement {
    place_pin -pin_name $name -layer $layer -location [list [lindex $slots $slot] $edge_y] \
      -pin_size $pin_size
  }
  puts "pins: [expr {[llength $placement] / 2}] placed on $layer, slots [expr {$west}] to [expr {$east - $gap - 1}] of [llength $slots]"
}

# A buffer at every data, test and reset port whose net meets logic directly,
# placed at its pin; the clock pins keep their trees. directions limits the
# ports by their direction (INPUT, OUTPUT, INOUT), and buffers matches the
# masters that count as buffers rather than logic.
proc kvf_buffer_ports {buffer_cell exclude {directions {INPUT OUTPUT INOUT}} {buffers {^BUF}}} {
  set block [kvf_block]
  set dbu [kvf_dbu]
  set die [$block getDieArea]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [regexp $exclude [$bterm getName]]
        || [$bterm getIoType] ni $directions} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp $buffers [$master getName]]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set y [expr {min(max($y, 0.5), [$die yMax] / double($dbu) - 0.5)}]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location [list $x $y] \
      -buffer_name port_buffer]
    set_dont_touch $buffer
    incr added
  }
  puts "port buffers: $added added"
  return $added
}
