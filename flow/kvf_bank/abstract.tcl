source [file join [file dirname [info script]] setup.tcl]

# Outline, pins and obstructions from the floorplan, which the p2m bank keeps
kvf_read_libraries
read_db $results_dir/2_2_pdn.odb
write_abstract_lef -bloat_occupied_layers $results_dir/kvf_bank.lef
