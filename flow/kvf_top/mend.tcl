# Functional ECO on a placed database: the commands of the patch that
# scripts/eco_patch.py writes (mend_rename, mend_cell, mend_net, mend_connect,
# mend_clock, mend_endpoint), the removal of cells whose outputs then reach
# nothing, and first places for the new cells. The stage that sources this
# keeps mend_cells, the new instances.
set mend_nets [dict create]
set mend_cells {}
# Timing endpoints whose logic the patch made: register pins and output ports
set mend_ends {}

proc mend_inst {name} {
  set inst [[kvf_block] findInst $name]
  if {$inst eq "NULL"} {
    error "mend: no instance $name in the database"
  }
  return $inst
}

proc mend_iterm {inst_name pin} {
  set iterm [[mend_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "mend: $inst_name has no pin $pin"
  }
  return $iterm
}

# The database's net for a net of the patch: one that the patch made, or one
# of the placed netlist. An input port's logic hangs on the port's buffer.
proc mend_db_net {kind name} {
  if {$kind eq "new"} {
    return [dict get $::mend_nets $name]
  }
  set net [[kvf_block] findNet $name]
  if {$net eq "NULL"} {
    error "mend: net $name of the placed netlist is not in the database"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match port_buffer* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        return [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $net
}

proc mend_rename {old new} {
  if {[[kvf_block] findInst $new] ne "NULL"} {
    error "mend: an instance $new is already in the database"
  }
  [mend_inst $old] rename $new
}

proc mend_cell {name master} {
  if {[[kvf_block] findInst $name] ne "NULL"} {
    error "mend: an instance $name is already in the database"
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "mend: no master $master"
  }
  set inst [odb::dbInst_create [kvf_block] $cell $name]
  lappend ::mend_cells $inst
  if {[$cell isSequential]} {
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
        lappend ::mend_ends [list pin $name [$mterm getName]]
      }
    }
  }
}

proc mend_net {name} {
  if {[[kvf_block] findNet $name] ne "NULL"} {
    error "mend: a net $name is already in the database"
  }
  dict set ::mend_nets $name [odb::dbNet_create [kvf_block] $name]
}

proc mend_connect {inst_name pin kind net_name} {
  set iterm [mend_iterm $inst_name $pin]
  set net [mend_db_net $kind $net_name]
  $iterm connect $net
}

# A new register takes the clock of a register that it feeds: first that
# register's clock net, and once placed, by mend_clock_nearest, the clock net
# of the nearest register on the same ungated clock, so that the new load
# lengthens no leaf of the tree far from its other sinks
set mend_clocks {}
proc mend_clock {inst_name pin reference} {
  set net [[mend_iterm $reference CLK] getNet]
  if {$net eq "NULL"} {
    error "mend: $reference has no clock net"
  }
  [mend_iterm $inst_name $pin] connect $net
  lappend ::mend_clocks [list [mend_inst $inst_name] $pin $net]
}

# The clock port that a clock net comes from through buffers and inverters
# alone, or "" behind a clock gate or other logic
proc mend_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

proc mend_clock_nearest {} {
  set roots [dict create]
  set sinks {}
  foreach inst [[kvf_block] getInsts] {
    if {![[$inst getMaster] isSequential] || $inst in $::mend_cells} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {![dict exists $roots [$net getName]]} {
      dict set roots [$net getName] [mend_clock_root $net]
    }
    lappend sinks [list $inst $net [dict get $roots [$net getName]]]
  }
  foreach pending $::mend_clocks {
    lassign $pending inst pin start_net
    set root [mend_clock_root $start_net]
    if {$root eq ""} {
      error "mend: the clock of [$inst getName] is gated or not from a port"
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach sink $sinks {
      lassign $sink other net other_root
      if {$other_root ne $root} {
        continue
      }
      lassign [$other getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $best
    puts [format "mend: %s clocked from %s, %.1f um away" [$inst getName] [$best getName] \
      [expr {$best_distance / double([kvf_dbu])}]]
  }
}

# An endpoint whose logic changed: a register pin takes the new net; a port's
# buffer takes it on its input, and the loads that hung on the port's net keep
# the old logic, the buffer's former input
proc mend_endpoint {owner pin kind net_name} {
  set net [mend_db_net $kind $net_name]
  if {$owner ne "<port>"} {
    lappend ::mend_ends [list pin $owner $pin]
    set iterm [mend_iterm $owner $pin]
    $iterm disconnect
    $iterm connect $net
    return
  }
  set bterm [[kvf_block] findBTerm $pin]
  if {$bterm eq "NULL"} {
    error "mend: no port $pin"
  }
  lappend ::mend_ends [list port $pin]
  set port_net [$bterm getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match port_buffer* [[$driver getInst] getName]]} {
    error "mend: port $pin is not driven by a port buffer"
  }
  # The port buffer is held against repair; it is freed for the change alone
  set buffer [$driver getInst]
  set held [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  set buffer_input [$buffer findITerm A]
  set old_net [$buffer_input getNet]
  foreach iterm [$port_net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $old_net
    }
  }
  $buffer_input disconnect
  $buffer_input connect $net
  $buffer setDoNotTouch $held
}

# Cells whose outputs reach nothing go, until none is left; registers, port
# buffers, macros and physical cells stay
proc mend_sweep {} {
  set removed 0
  set nets 0
  while 1 {
    set dead {}
    foreach inst [[kvf_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]
          || [string match port_buffer* [$inst getName]]} {
        continue
      }
      set outputs 0
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set used 1
        }
      }
      if {$outputs > 0 && !$used} {
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} {
      break
    }
    foreach inst $dead {
      set inputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend inputs $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      foreach net $inputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
          incr nets
        }
      }
    }
  }
  puts "mend: $removed cells without loads removed, $nets nets with them"
  return $removed
}

# New cells start at the mean place of the loads that their outputs drive,
# from the endpoints back, so that each cone gathers beside the register or
# port that it feeds; nets of more than mend_fanout pins are left out
set mend_fanout 16
proc mend_place {} {
  set placed [dict create]
  set left $::mend_cells
  while {[llength $left] > 0} {
    set waiting {}
    set round [dict create]
    foreach inst $left {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"
            || [llength [$net getITerms]] + [llength [$net getBTerms]] > $::mend_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ($neighbour in $::mend_cells && ![dict exists $placed $neighbour])} {
            continue
          }
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs] == 0} {
        lappend waiting $inst
        continue
      }
      dict set round $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
    if {[dict size $round] == 0} {
      error "mend: [llength $waiting] new cells drive nothing placed, first [[lindex $waiting 0] getName]"
    }
    dict for {inst place} $round {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
    set left $waiting
  }
}
