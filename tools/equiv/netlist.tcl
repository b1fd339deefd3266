# Netlist of one layout database, and the copy that the equivalence job compares
read_db $::env(EQUIV_DATABASE)
set block [[[ord::get_db] getChip] getBlock]
write_verilog $::env(EQUIV_NETLIST)

# Cells with power pins alone (taps, fill, decaps) carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

# Walk a scan chain back from a net to the port that starts it, through the
# scan inputs of flops and through buffers that repair put on the chain
proc chain_start {net} {
  for {set step 0} {$step < 100000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan net [$net getName] has no driver"
    }
    set through [$driver findITerm SI]
    if {$through eq "NULL"} {
      set inputs [lmap iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {set iterm} else continue
      }]
      if {[llength $inputs] != 1} {
        error "scan chain passes [$driver getName], which is neither a scan flop nor a buffer"
      }
      set through [lindex $inputs 0]
    }
    set net [$through getNet]
    if {$net eq "NULL"} {
      error "scan input of [$driver getName] is open"
    }
  }
  error "scan chain through [$net getName] does not end"
}

# The RTL ties a block's scan inputs to the top's scan ports, and stitching
# puts a segment of the top's flops in front of each. The copy takes each block
# pin back to the port of its chain, so the block's pins compare as written
# and a chain that reaches the wrong pin shows as a difference.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![string match {scan_in\[*\]} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set port [chain_start $net]
    if {[$port getNet] ne $net} {
      $iterm disconnect
      $iterm connect [$port getNet]
      puts "equiv: [$inst getName]/[[$iterm getMTerm] getName] back to [$port getName]"
    }
  }
}

# Scan outputs are off the reference too
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells $physical $::env(EQUIV_COMPARE)
