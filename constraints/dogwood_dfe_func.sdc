set sdc_mode func
source [file join [file dirname [info script]] dogwood_dfe.sdc]
