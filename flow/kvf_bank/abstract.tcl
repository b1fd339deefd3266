source [file join [file dirname [info script]] setup.tcl]

# One corner a session, so that each view keeps its own clock-to-output
set corner $::env(FLOW_CORNERS)
set stage $::env(ABSTRACT_STAGE)
kvf_read_libraries
read_db $results_dir/$stage.odb
if {$stage ne "3_3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
kvf_set_rc
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {$stage in {5_2_route 5_3_eco 6_final}} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# The constraints of the views leave out the port drivers, which the top's
# own timing counts
write_timing_model -corner $corner -library_name kvf_bank_$corner $results_dir/kvf_bank_$corner.lib

# Outline, pins and obstructions, all fixed by the floorplan, so p2m keeps them
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/kvf_bank.lef

  # The M6 obstruction then covers the whole bank: open the bands that the
  # bank kept free for the top
  set bands [kvf_top_m6_bands $core_lly $core_ury $m6_strap_offset $m6_strap_pitch \
    $m6_strap_width $m6_strap_spacing $top_m6_band]
  if {[llength $bands] > 0} {
    set handle [open $results_dir/kvf_bank.lef]
    set lef [read $handle]
    close $handle
    set width [expr {round($die_width * 1000) / 1000.0}]
    set height [expr {round($die_height * 1000) / 1000.0}]
    set solid "    LAYER M6 ;\n     RECT  0 0 $width $height ;\n"
    if {[string first $solid $lef] < 0} {
      error "abstract: no solid M6 obstruction to open"
    }
    set rects "    LAYER M6 ;\n"
    set y 0.0
    foreach band $bands {
      append rects [format "     RECT  0 %.3f %s %.3f ;\n" $y $width [lindex $band 0]]
      set y [lindex $band 1]
    }
    append rects [format "     RECT  0 %.3f %s %s ;\n" $y $width $height]
    set handle [open $results_dir/kvf_bank.lef w]
    puts -nonewline $handle [string map [list $solid $rects] $lef]
    close $handle
    puts "abstract: [llength $bands] M6 bands opened for the top"
  }
}
