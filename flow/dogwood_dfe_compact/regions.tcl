# the top's regions of release 1.0, with the error power monitor in the east region, since the placers
# keep a cell of no group out of every region and the channels have no room for it

source [file join [file dirname [info script]] .. dogwood_dfe regions.tcl]
dict lappend ::region_patterns east u_error_power.*
