source [file join [file dirname [info script]] setup.tcl]

kvf_read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design
read_sdc $::env(SDC_FILE)
kvf_set_rc

# Outline from the bank's abstract
set banks [kvf_instances_of kvf_bank]
if {[llength $banks] != $bank_columns * $bank_rows} {
  error "floorplan: [llength $banks] banks found"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double([kvf_dbu])}]
set bank_height [expr {[$bank_master getHeight] / double([kvf_dbu])}]
set bank_pitch [expr {$bank_width + $column_channel}]
set die_width [expr {$bank_columns * $bank_width + ($bank_columns - 1) * $column_channel}]
set die_height [expr {$die_width / 2}]
set row_channel [expr {($die_height - $bank_rows * $bank_height) / $bank_rows}]
if {$row_channel > 12.0 || $column_channel > 12.0} {
  error "floorplan: channels of $column_channel and $row_channel um"
}

# The core is the die, since the banks stand flush with its edges
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Banks: u_bank0 to u_bank3 in the south row, west to east, u_bank4 to u_bank7
# north of them. The north row stands upright and the south row is mirrored
# (MX), so that the pin edges of all eight banks face the row channel, and the
# request and fill buses run along one channel instead of two.
set south_row_y $row_channel
set north_row_y [expr {$die_height - $bank_height}]
foreach inst $banks {
  regexp {(\d+)$} [$inst getName] -> index
  set column [expr {$index % $bank_columns}]
  set row [expr {$index / $bank_columns}]
  set x [expr {$column * $bank_pitch}]
  set y [expr {$row == 0 ? $south_row_y : $north_row_y}]
  # Set in the database, since the east and north columns reach past the
  # core's last site and row
  $inst setOrient [expr {$row == 0 ? "MX" : "R0"}]
  $inst setLocation [expr {round($x * [kvf_dbu])}] [expr {round($y * [kvf_dbu])}]
  $inst setPlacementStatus FIRM
  puts [format "bank %-8s column %d row %d at %8.3f %8.3f" [$inst getName] $column $row $x $y]
}

# South pins
set keepouts [kvf_strap_keepouts $die_width M7]
set slots [kvf_pin_slots 1.0 [expr {$die_width - 1.0}] $south_pin_pitch 0.012 $keepouts]
kvf_place_pin_groups $south_pin_groups $slots [expr {[lindex $south_pin_size 1] / 2}] \
  $south_pin_layer $south_pin_size $pin_group_gap {} [expr {$die_width / 2}]

# North pins over the middle two north banks, clear of the M7 straps
set span_x0 $bank_pitch
set span_x1 [expr {2 * $bank_pitch + $bank_width}]
set slots [kvf_pin_slots $span_x0 $span_x1 $north_pin_pitch 0.016 $keepouts]
kvf_place_pin_groups $north_pin_groups $slots [expr {$die_height - [lindex $north_pin_size 1] / 2}] \
  $north_pin_layer $north_pin_size 2 core_clk [expr {$die_width / 2}]

# Taps in the channels
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo_x -halo_width_y $bank_halo_y

# Scan flops
kvf_swap_scan_flops scan_en

kvf_report 2_1_floorplan
kvf_save 2_1_floorplan
