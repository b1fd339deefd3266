# Ashford-KVF top level for its timing views: the layout's constraints without port drivers

set views 1
source [file join [file dirname [info script]] kvf_top.flow.sdc]
