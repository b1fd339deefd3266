# Ashford-KVF top level, scan shift at 100 MHz on both clocks

set core_period 10000
set fabric_period 10000
set fabric_setup_uncertainty 25
set test_value 1

# The tester drives and strobes every pin at 20% of the shift period
set link_budget 2000
set fetch_budget 2000
set ahb_budget 2000
set scan_budget 2000

source [file join [file dirname [info script]] kvf_top.sdc]
