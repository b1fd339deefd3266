# Ashford-KVF bank partition for the layout: the functional constraints with the test controls free

set test_value free
source [file join [file dirname [info script]] kvf_bank.func.sdc]
