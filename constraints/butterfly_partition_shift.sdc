set sdc_mode shift
source [file join [file dirname [info script]] butterfly_partition.sdc]
