# Ashford-KVF bank partition, scan shift at 100 MHz

set core_period 10000
set test_value 1

# The top drives and strobes every bank pin at 20% of the shift period
set bank_budget 2000

source [file join [file dirname [info script]] kvf_bank.sdc]
