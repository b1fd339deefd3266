source [file join [file dirname [info script]] setup.tcl]
kvf_load 2_1_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 straps under the top's M7 pairs, M6 straps
# as the bank's supply pins, which the top's M7 straps cross. pdngen counts
# strap offsets from the core's lower left corner. The M2 rails halve the
# rails' resistance, and the vias from M1 straight up to M5 broke V1
# corner spacing beside the cells' own vias.
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_offset - $core_llx}] -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: their M4 supply bars take the M5 straps that pass over them
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Feed points for the bank's own drop run: where the top's M7 straps cross
# the bank's M6 strap pins, net by net, in bank coordinates
set sources [open $reports_dir/supply_sources.txt w]
foreach net {VDD VSS} m7_shift [list 0.0 [expr {$m7_strap_width + $m7_strap_spacing}]] \
    m6_shift [list 0.0 [expr {$m6_strap_width + $m6_strap_spacing}]] {
  set points {}
  for {set x [expr {$m7_strap_offset + $m7_shift}]} {$x < $die_width} {set x [expr {$x + $m7_strap_pitch}]} {
    for {set y [expr {$core_lly + $m6_strap_offset + $m6_shift}]} {$y < $core_ury} {set y [expr {$y + $m6_strap_pitch}]} {
      lappend points [format {["M6", %.3f, %.3f]} $x $y]
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

kvf_save 2_2_pdn
