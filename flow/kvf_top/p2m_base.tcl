source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# The base top's final database with the base bank's views. What misses
# here is the base's own, and the p2m ECO leaves it as it is.
kvf_read_libraries
read_db $::env(ECO_START)
read_sdc $::env(SDC_FILE)
kvf_set_rc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Endpoints under a repair margin, with their slack in ps
set misses [open $::env(ECO_BASE_MISSES) w]
foreach {check margin} [list max $eco_setup_margin min $eco_hold_margin] {
  foreach path [find_timing_paths -path_delay $check -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1] {
    puts $misses [format "%s %s %.2f" $check [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}

# Nets at the bank pins that the electrical repair buffers, or whose driver
# it resizes, with every other net held
set block [kvf_block]
set masters [kvf_masters]
set bank_nets [kvf_block_nets]
set at_bank [dict create]
foreach net $bank_nets {
  dict set at_bank $net 1
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $at_bank $net]} {
    $net setDoNotTouch 1
  }
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
foreach net $bank_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $masters $name] ||
        ([$iterm isOutputSignal] && [dict get $masters $name] ne [[$inst getMaster] getName])} {
      puts $misses "net [$net getName]"
      break
    }
  }
}
close $misses
