source [file join [file dirname [info script]] setup.tcl]

kvf_read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design
read_sdc $::env(SDC_FILE)
kvf_set_rc

# Outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros
# The caches stand against the side edges and the slot memory along the north
# edge, every macro with its pins toward the logic in the middle. MX puts the
# address and control pins at the south end, near the ingress registers, and
# the read data at the north end, toward the checks and the slot memory.
set context_ram [kvf_instances_of fakeram_256x128]
set translation_rams [kvf_instances_of fakeram_256x64]
set slot_rams [kvf_instances_of fakeregfile_128x64]
if {[llength $context_ram] != 1 || [llength $translation_rams] != 2 || [llength $slot_rams] != 4} {
  error "floorplan: expected 1 + 2 + 4 macros, found [llength $context_ram] + [llength $translation_rams] + [llength $slot_rams]"
}

set context_master [[lindex $context_ram 0] getMaster]
set context_width [expr {[$context_master getWidth] / double([kvf_dbu])}]
set context_height [expr {[$context_master getHeight] / double([kvf_dbu])}]
kvf_place_macro [lindex $context_ram 0] [expr {$core_urx - $context_width}] \
  [expr {$core_ury - $context_height}] MX

# The two ways share one address: xlt 0 turns its address pins up, xlt 1 down,
# so both address buses meet in the middle of the column.
set way_height [expr {[[[lindex $translation_rams 0] getMaster] getHeight] / double([kvf_dbu])}]
# A small gap between the two keeps their M4 obstructions apart.
set way_gap 0.192
kvf_place_macro [lindex $translation_rams 1] $core_llx [expr {$core_ury - $way_height}] R180
set upper_way_y [expr {[[[lindex $translation_rams 1] getBBox] yMin] / double([kvf_dbu])}]
kvf_place_macro [lindex $translation_rams 0] $core_llx [expr {$upper_way_y - $way_gap - $way_height}] MY

# Slot macros in a row, each with its pins toward a gap of logic on its west
# side and a last gap in front of the context macro's read data. Mirrored
# slot macros broke M4 spacing between their pin stubs and the ends of their
# own supply bars, so all four stand upright.
set slot_master [[lindex $slot_rams 0] getMaster]
set slot_width [expr {[$slot_master getWidth] / double([kvf_dbu])}]
set slot_height [expr {[$slot_master getHeight] / double([kvf_dbu])}]
set west_inner [expr {$core_llx + $context_width + $macro_halo}]
set east_inner [expr {$core_urx - $context_width - $macro_halo}]
set slot_gap [expr {($east_inner - $west_inner - 4 * $slot_width) / 5.0}]
set slot_y [expr {$core_ury - $slot_height}]

# The slot macro's M4 obstruction starts 0.1 um inside its west edge and its
# supply bars 0.048 um inside, in line with the 0.024 um pin stubs. A via from
# M5 just inside the edge then leaves a landing pad or patch that breaks
# spacing to the bar ends (161 router violations in run base-mr18-1). Each
# slot macro therefore moves by up to four sites, so that its stubs lie midway
# between two M5 tracks, and M5 is blocked over the strip behind the stubs.
set dbu [kvf_dbu]
lassign [[[kvf_block] findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridPatternX 0] \
  m5_origin - m5_pitch
set stub [lindex [[lindex [[$slot_master findMTerm "rdata_out\[0\]"] getMPins] 0] getGeometry] 0]
set stub_centre [expr {([$stub xMin] + [$stub xMax]) / 2}]
for {set slot 0} {$slot < 4} {incr slot} {
  set x [kvf_snap [expr {$west_inner + ($slot + 1) * $slot_gap + $slot * $slot_width}] $site_width $core_llx]
  set best {}
  foreach shift {0 -1 1 -2 2 -3 3 -4 4} {
    set candidate [expr {$x + $shift * $site_width}]
    set phase [expr {(round($candidate * $dbu) + $stub_centre - $m5_origin) % $m5_pitch}]
    set distance [expr {abs($phase - $m5_pitch / 2.0)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $candidate $distance]
    }
  }
  set slot_ram [lindex $slot_rams $slot]
  kvf_place_macro $slot_ram [lindex $best 0] $slot_y R0
  set box [$slot_ram getBBox]
  set strip_x [expr {([$box xMin] + [$stub xMax]) / double($dbu)}]
  create_obstruction -layer M5 -region [list $strip_x [expr {[$box yMin] / double($dbu)}] \
    [expr {$strip_x + $slot_strip_width}] [expr {[$box yMax] / double($dbu)}]]
}

# M6 bands for the top's buses over the bank
set top_bands [kvf_top_m6_bands $core_lly $core_ury $m6_strap_offset $m6_strap_pitch \
  $m6_strap_width $m6_strap_spacing $top_m6_band]
foreach band $top_bands {
  create_obstruction -region [list $core_llx [lindex $band 0] $core_urx [lindex $band 1]] -layer M6
}
puts "floorplan: [llength $top_bands] M6 bands of $top_m6_band um left to the top"

# Pins
set keepouts [concat [kvf_strap_keepouts $die_width] \
  [list [list -1 $pin_corner_keepout] [list [expr {$die_width - $pin_corner_keepout}] [expr {$die_width + 1}]]]]
set slots [kvf_pin_slots 0 $die_width $pin_pitch 0.012 $keepouts]
kvf_place_pin_groups $pin_groups $slots [expr {[lindex $pin_size 1] / 2}] $pin_layer $pin_size \
  $pin_group_gap core_clk [expr {$die_width / 2}]

# Taps, with rows cut around the macros and their halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops
kvf_swap_scan_flops scan_en

kvf_report 2_1_floorplan
kvf_save 2_1_floorplan
