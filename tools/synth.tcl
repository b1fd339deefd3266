# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl LEVEL FOLDER THREADS [RTL_FOLDER]
lassign $argv level folder threads rtl
if {$rtl eq ""} {
    set rtl rtl
}
file mkdir $folder
set_thread_count $threads

# Standard cells at SS in the low and regular threshold flavours, the macros' views last because the first file sets the units
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $kit/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
if {$level eq "kvf_bank"} {
    read_liberty $kit/fakeram_256x128.lib $kit/fakeram_256x64.lib $kit/fakeregfile_128x64.lib
}

# Cells kept out
# The layout swaps every flop for its scan twin (DFFHQN to SDFH), and DFFHQx4 and DFFLQx4 have none.
# Scan flops and clock gates come only from the RTL and the scan step, and the kit's smallest sizes stay barred as in its flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Registers keep their names and polarity, so that equivalence and the gate-level checks pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$level eq "kvf_top"} {
    set_reset_inputs {core_rst_n fabric_rst_n}
} else {
    set_reset_inputs core_rst_n
}

# Sources
set files [concat $rtl/kvf_pkg.sv [lsort [glob -nocomplain $rtl/lib/*.sv]] [lsort [glob -nocomplain $rtl/bank/*.sv]]]
if {$level eq "kvf_top"} {
    lappend files {*}[lsort [glob -nocomplain $rtl/top/*.sv]] $rtl/kvf_top.sv
    # Logic is optimised across the units' borders, and every cell then takes its unit's path as a
    # prefix, so that layout scripts and reports can find a unit's cells by name
    set_keep_hierarchy -all -across
    read_rtl -top kvf_top -blackbox kvf_bank {*}$files
} else {
    read_rtl -top kvf_bank {*}$files
}
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize -stages $folder/stages
report_results > $folder/results.txt
report_cell_usage > $folder/cells.txt
report_checks -path_count 20 > $folder/paths.txt
if {$level eq "kvf_top"} {
    write_netlist -flat -paths $folder/synth.v
} else {
    write_netlist $folder/synth.v
}
write_register_record $folder/registers.tsv
