# Ashford-KVF bank partition, read by each mode's file after it sets the period and budget (ps, fF)

# Clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# The tester holds scan_en and test_mode for the whole mode: low in functional mode, high during scan shift.
# The layout leaves them free, so that its repair also sees the shift paths.
if {$test_value ne "free"} {
    set_case_analysis $test_value [get_ports scan_en]
    set_case_analysis $test_value [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The three SRAM macros have only a typical timing view, so they take 10%.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Port drivers and loads
# The timing views are written without the drivers, because a view would count the clock port's driver into every arc.
if {![info exists views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

proc port_budget {ports clock budget} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
}

# Lookups, completions, releases and results
port_budget {req_* done_* rel_* res_*} $core $bank_budget

# Misses and fills
port_budget {miss_* fill_*} $core $bank_budget

# Deregistration, domain table and status
port_budget {inv_* cfg_* stat_*} $core $bank_budget

# Reset, synchronous here: the top drives it from its own synchronised and re-registered core reset
port_budget core_rst_n $core $bank_budget

# Scan chains
port_budget {scan_in* scan_out*} $core $bank_budget
