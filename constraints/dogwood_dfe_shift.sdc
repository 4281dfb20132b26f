set sdc_mode shift
source [file join [file dirname [info script]] dogwood_dfe.sdc]
