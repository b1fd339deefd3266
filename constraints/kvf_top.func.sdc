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
# The tester holds the scan inputs and ignores the scan outputs in this mode, so
# they are budgeted at the clock edge, only to keep every endpoint constrained.
set scan_budget 0

source [file join [file dirname [info script]] kvf_top.sdc]
