source [file join [file dirname [info script]] setup.tcl]
kvf_load 2_2_pdn

# Tie cells: one per load, so the slot macros' write masks tie locally
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout TIELOx1_ASAP7_75t_R/L

# First placement, to stitch the chains by location
global_placement -density $place_density
kvf_stitch_scan_chains $scan_chains $scan_band

# Placement with the chains in, timed at the slow corner
global_placement -timing_driven -density $place_density
kvf_report 3_1_global_place
kvf_save 3_1_global_place

# A buffer at every port, so that the top sees one pin load and one driver
# whatever the logic behind them; then electrical repair, scan_en tree
# included, and setup before the tree
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
improve_placement
check_placement

kvf_report 3_3_place
kvf_save 3_3_place
