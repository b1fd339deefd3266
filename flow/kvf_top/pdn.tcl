source [file join [file dirname [info script]] setup.tcl]
kvf_load 2_1_floorplan

# Supply nets, banks included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 rails in the channels and M7 straps over the whole die, at
# the pitch and offset that the banks' pins leave free; the straps are the
# top's supply pins, where the chip's M8 lands.
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset -starts_with POWER -extend_to_boundary

# Each rail takes a stack of two cuts at 80 nm under each strap of its net.
# With the cuts spread across the strap, the stacks' M2 to M5 pads were
# 0.37 um wide at every rail, a wall across the channels' horizontal tracks
# that held 87% of the router's violations (record top-route-1). The 80 nm
# pitch still keeps the V6 cuts 45 nm apart.
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch $rail_cut_pitch -max_columns 2

# Banks: the M7 straps land on their M6 strap pins. The cut pitch keeps V6
# cuts 45 nm apart, as the rule deck wants.
define_pdn_grid -name banks -macro -cells kvf_bank -voltage_domains CORE
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

kvf_save 2_2_pdn
