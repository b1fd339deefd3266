# Ashford-KVF bank partition, functional mode

set core_period 833
if {![info exists test_value]} {
    set test_value 0
}

# Every bank port faces a top register across the die: a clock-to-output of about 90 ps (DFFHQNx2, RVT, SS),
# about 250 ps of buffered channel wire (some 500 um at 50 ps per 100 um, an estimate before layout) and up to
# 30 ps between the two levels' clock arrivals give 370 ps. Inputs and outputs therefore take 375 ps (45%), and
# the bank keeps 433 ps after setup uncertainty for its own path between pin and register.
set bank_budget 375

source [file join [file dirname [info script]] kvf_bank.sdc]
