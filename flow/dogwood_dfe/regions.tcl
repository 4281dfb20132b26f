# the top's own logic by region
# west: bins input registers, AXI4-Lite slave, its crossing and the register bus master
# east: error block input and butterfly output registers, feedback filter and its registers
# registers and clock gates carry their module's name; the other cells join the region of the
# nearest named cell, by a search over nets of up to 32 pins

set ::west_modules { u_bins_input u_axi u_handshake u_master u_reset }
set ::east_modules { u_error_input u_butterfly_output u_dfe u_registers }

proc named_region { name } {
  foreach module $::west_modules {
    if { [string match $module.* $name] } { return west }
  }
  foreach module $::east_modules {
    if { [string match $module.* $name] } { return east }
  }
  return none
}

# a dict from each standard cell to west, east or none
proc assign_regions { block } {
  set regions [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } { continue }
    set region [named_region [$inst getName]]
    dict set regions $inst $region
    if { $region ne "none" } { lappend queue $inst }
  }
  while { [llength $queue] } {
    set next {}
    foreach inst $queue {
      set region [dict get $regions $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32 } { continue }
        foreach other [$net getITerms] {
          set neighbor [$other getInst]
          if { [dict exists $regions $neighbor] && [dict get $regions $neighbor] eq "none" } {
            dict set regions $neighbor $region
            lappend next $neighbor
          }
        }
      }
    }
    set queue $next
  }
  return $regions
}

# standard-cell area of each region, in um2
proc region_areas { block regions } {
  set dbu [$block getDbUnitsPerMicron]
  array set area { west 0.0 east 0.0 none 0.0 }
  dict for { inst region } $regions {
    set master [$inst getMaster]
    set area($region) [expr {$area($region) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [array get area]
}

# width of a region beside the partitions: room for its cells at REGION_UTILIZATION, and never
# under 14 um of rows, which is the shortest row that gets taps, plus the row halo
proc region_width { area core_height } {
  set width [expr {max($area / $::env(REGION_UTILIZATION) / $core_height, 14.0)}]
  return [expr {$width + $::env(MACRO_ROWS_HALO_X)}]
}

proc partition_master { } {
  set master [[ord::get_db] findMaster butterfly_partition]
  if { $master eq "NULL" } {
    utl::error FLW 930 "no butterfly_partition master"
  }
  return $master
}
