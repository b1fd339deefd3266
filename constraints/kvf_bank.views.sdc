# Ashford-KVF bank partition for its timing views: the layout's constraints without port drivers

set views 1
source [file join [file dirname [info script]] kvf_bank.flow.sdc]
