# Scan flop swap and chain stitching by location, for every level

# Each plain flop becomes the scan flop of its drive and Vt. SDFH has only QN, so
# a DFFHQx4 (Q) is refused: synthesis must keep it out.
proc kvf_swap_scan_flops {scan_enable_port} {
  set block [kvf_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQx4_} $name]} {
      error "flop [$inst getName] is $name, which has no scan twin of the same polarity"
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
      continue
    }
    if {[kvf_matches_any [$inst getName] $::scan_exclude]} {
      continue
    }
    kvf_replace_flop $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# The masters differ in pin count, so the flop is made anew under its own name
proc kvf_replace_flop {inst scan_master enable_net} {
  set block [kvf_block]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
}

# Instance names carry escaped brackets; patterns are matched without them
proc kvf_matches_any {name patterns} {
  set plain [string map {\\ ""} $name]
  foreach pattern $patterns {
    if {[string match $pattern $plain]} {
      return 1
    }
  }
  return 0
}

# Clock port that reaches a flop's CLK pin through buffers, inverters and clock gates
proc kvf_clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

proc kvf_scan_flops {} {
  set flops {}
  foreach inst [[kvf_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc kvf_location {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

# Order one stripe of flops in bands of rows that alternate direction, so each
# link stays short. A loop goes up the west half and back down the east half and
# ends where it started, at the south pins; a climb goes south to north and ends
# nearest the north edge.
proc kvf_order_stripe {flops band_dbu {shape loop}} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [kvf_location $inst] 0]}]]
  if {$shape eq "climb"} {
    set columns [list $by_x]
    set directions up
  } else {
    set half [expr {[llength $by_x] / 2}]
    set columns [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]
    set directions {up down}
  }
  set order {}
  foreach column $columns direction $directions {
    set bands [dict create]
    foreach item $column {
      set inst [lindex $item 0]
      lassign [kvf_location $inst] x y
      dict lappend bands [expr {$y / $band_dbu}] [list $inst $x]
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set band_keys [lreverse $band_keys]
    }
    set flip 0
    foreach key $band_keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      foreach item $row {
        lappend order [lindex $item 0]
      }
    }
  }
  return $order
}

proc kvf_connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc kvf_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [kvf_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# A port that synthesis tied low gives up its tie cell
proc kvf_free_output_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# Stitch by placed location. Flops of a clock named in clock_chains (port to
# chain) form that chain alone, so that no chain mixes clock domains. The rest
# are cut into stripes west to east, one a remaining chain, with equal flop
# counts; stripe s takes chain [lindex $stripe_chains s]. A chain in blocks
# goes through the chain of a block instance, {instance input output}, early:
# its own flop nearest the scan input comes first, so that the block's input is
# driven by a register and not by the pin, then the block's chain, then its
# other flops south to north, so that the last flop drives the scan output.
proc kvf_stitch_scan_chains {chains band_um {stripe_chains {}} {blocks {}} {clock_chains {}}} {
  set block [kvf_block]
  set band_dbu [expr {round($band_um * [kvf_dbu])}]
  set members [dict create]
  set striped {}
  foreach inst [kvf_scan_flops] {
    set clock [kvf_clock_source $inst]
    if {[dict exists $clock_chains $clock]} {
      dict lappend members [dict get $clock_chains $clock] $inst
    } else {
      lappend striped [list $inst [lindex [kvf_location $inst] 0]]
    }
  }
  if {$stripe_chains eq ""} {
    for {set chain 0} {$chain < $chains} {incr chain} {
      if {$chain ni [dict values $clock_chains]} {
        lappend stripe_chains $chain
      }
    }
  }

  # A chain through a block ends on the free flop nearest its scan output, from
  # any stripe, since the functional mode's output budget holds for that pin
  set tails [dict create]
  foreach chain [lsort -integer [dict keys $blocks]] {
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set pin_x [expr {[$box xMin] + [$box xMax]}]
    set pin_y [expr {[$box yMin] + [$box yMax]}]
    set nearest -1
    set best {}
    for {set index 0} {$index < [llength $striped]} {incr index} {
      set inst [lindex $striped $index 0]
      if {[kvf_matches_any [$inst getName] $::scan_no_chain_end]} {
        continue
      }
      lassign [kvf_location $inst] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    if {$nearest >= 0} {
      dict set tails $chain [lindex $striped $nearest 0]
      set striped [lreplace $striped $nearest $nearest]
    }
  }

  set striped [lsort -integer -index 1 $striped]
  set count [llength $striped]
  set stripes [llength $stripe_chains]
  if {$count < $stripes} {
    error "scan: $count scan flops for $stripes chains"
  }
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    dict set members [lindex $stripe_chains $stripe] [lmap item [lrange $striped $first $last] {lindex $item 0}]
  }

  set report [open $::reports_dir/scan_chains.txt w]
  set total 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $members $chain]} {
      error "scan: chain $chain has no flops"
    }
    set shape [expr {[dict exists $blocks $chain] ? "climb" : "loop"}]
    set order [kvf_order_stripe [dict get $members $chain] $band_dbu $shape]
    incr total [llength $order]

    # A synchroniser's first stage never ends a chain or a segment
    if {[kvf_matches_any [[lindex $order end] getName] $::scan_no_chain_end]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![kvf_matches_any [[lindex $order $index] getName] $::scan_no_chain_end]} {
          break
        }
      }
      if {$index < 0} {
        error "scan: chain $chain has only synchroniser stages"
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_chain$chain"]
      $in_term connect $net
    }
    set through {}
    set head {}
    if {[dict exists $blocks $chain]} {
      set box [$in_term getBBox]
      set pin_x [expr {[$box xMin] + [$box xMax]}]
      set pin_y [expr {[$box yMin] + [$box yMax]}]
      set nearest 0
      set best {}
      for {set index 0} {$index < [llength $order]} {incr index} {
        if {[kvf_matches_any [[lindex $order $index] getName] $::scan_no_chain_end]} {
          continue
        }
        lassign [kvf_location [lindex $order $index]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      set head [lindex $order $nearest]
      set order [lreplace $order $nearest $nearest]
      kvf_connect_input $head SI $net
      set net [kvf_output_net $head]
      lassign [dict get $blocks $chain] inst in_pin out_pin
      set in_iterm [$inst findITerm $in_pin]
      $in_iterm disconnect
      $in_iterm connect $net
      set out_iterm [$inst findITerm $out_pin]
      set net [$out_iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_out_chain$chain"]
        $out_iterm connect $net
      }
      set through " through [$head getName] and [$inst getName]/$in_pin to $out_pin"
    }
    if {[dict exists $tails $chain]} {
      lappend order [dict get $tails $chain]
    }
    foreach inst $order {
      kvf_connect_input $inst SI $net
      set net [kvf_output_net $inst]
    }
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    kvf_free_output_port $out_term
    $out_term connect $net

    set clock [kvf_clock_source [lindex $order 0]]
    set listed [concat $head $order]
    puts $report "chain $chain length [llength $listed] clock $clock$through first [[lindex $listed 0] getName] last [[lindex $listed end] getName]"
    foreach inst $listed {
      puts $report "  [$inst getName]"
    }
  }
  close $report
  puts "scan: $total flops stitched into $chains chains"
}

# The scan input of the chain element that a net feeds, through buffers and
# inverters: {flop INST}, {block INST PIN} or {port NAME}
proc kvf_scan_successor {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0 && [dict size $seen] < 256} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
        return [list flop $inst]
      }
      if {[$master isBlock] && [string match scan_in* $pin]} {
        return [list block $inst $pin]
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]] && [$iterm isInputSignal]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return {}
}

# After the tree, each chain's own flops are put in order of their clock
# leaves, so that a shift link joins two flops of one leaf wherever it can.
# Such a link needs no hold buffer, while one between two leaves often does.
# Leaves keep the order in which the chain first reached them, and the flops
# of one leaf keep theirs, so the chain still starts and ends where it did.
# In a chain that passes through a block, only the flops after it move.
proc kvf_restitch_by_leaf {chains} {
  set block [kvf_block]
  set moved 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set feed $net
    for {set step 0} {$step < 100000} {incr step} {
      set successor [kvf_scan_successor $net]
      lassign $successor kind inst pin
      if {$kind eq "flop"} {
        if {[llength $flops] == 0} {
          set feed $net
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
      } elseif {$kind eq "block"} {
        regexp {\[(\d+)\]} $pin -> index
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        set flops {}
      } elseif {$kind eq "port"} {
        break
      } else {
        error "scan: chain $chain breaks after [llength $flops] flops"
      }
    }
    if {[llength $flops] < 2} {
      continue
    }

    # Group by leaf, in the order of first arrival
    set leaves [dict create]
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order [concat {*}[dict values $leaves]]
    if {[kvf_matches_any [[lindex $order end] getName] $::scan_no_chain_end]} {
      set order [concat [lrange $order 1 end] [list [lindex $order 0]]]
    }

    set net $feed
    foreach inst $order old $flops {
      if {$inst ne $old} {
        incr moved
      }
      kvf_connect_input $inst SI $net
      set net [kvf_output_net $inst]
    }
    # The scan output moves to the new last flop behind a buffer of its own,
    # placed beside that flop; detailed placement legalises it later. A buffer
    # on the old last flop's output may feed functional logic too, so it
    # stays, and one that fed the port alone goes with the idle buffers below.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    $out_term disconnect
    set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $out_term connect $port_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain, [llength $flops] flops on [dict size $leaves] leaves"
  }

  # Buffers that fed a moved link and now drive nothing
  set removed 1
  set count 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
          odb::dbNet_destroy $out
        }
        set removed 1
        incr count
      }
    }
  }
  puts "scan: $moved flops moved to their leaves' groups, $count idle buffers removed"
}
