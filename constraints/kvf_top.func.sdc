# Ashford-KVF top level, functional mode

set core_period 833
set fabric_period 1250
set fabric_setup_uncertainty 35
if {![info exists test_value]} {
    set test_value 0
}

# Port budgets
set link_budget 375
set fetch_budget 460
set ahb_budget 500
set scan_budget 375

source [file join [file dirname [info script]] kvf_top.sdc]
