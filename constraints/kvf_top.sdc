# Ashford-KVF top level, read by each mode's file after it sets the periods and budgets (ps, fF)

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup $fabric_setup_uncertainty [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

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

# Port drivers and loads
# The timing views are written without the drivers, because a view would count the clock port's driver into every arc.
if {![info exists views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Flat timing links the banks' registers too, so it names the top's own reference registers itself
source /opt/signoff/sdc.tcl
if {[info exists port_reference]} {
    set core [list -clock core_clk -reference_pin [get_pins [dict get $port_reference core_clk]]]
    set fabric [list -clock fabric_clk -reference_pin [get_pins [dict get $port_reference fabric_clk]]]
} else {
    set core [at_mean_arrival core_clk]
    set fabric [at_mean_arrival fabric_clk]
}

proc port_budget {ports clock budget} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
}

# Client links
port_budget {gth_* plc_* atm_*} $core $link_budget

# Fetch engine
port_budget {miss_* fill_*} $core $fetch_budget

# AHB-Lite
port_budget ahb_* $fabric $ahb_budget

# Scan chains, chain 32 on the bridge's fabric-domain flops
set core_chains {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $core_chains $core $scan_budget
port_budget {scan_in[32] scan_out[32]} $fabric $scan_budget

# Resets
# Both resets are asserted asynchronously and released through the two-flop synchronisers, so their pins are
# bounded to one period of the clock that releases them, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# Clock crossings
# core_clk and fabric_clk are asynchronous. Every path between them enters a two-flop synchroniser (request,
# acknowledge, the core reset seen by the bridge) or is address, write or read data that the bridge holds in
# flops while the request is up, so each is bounded to one core_clk period, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
