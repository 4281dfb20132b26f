# the top's own logic by region, each in a fence of its own
# west: bins input registers and reset synchronizers, with the AXI4-Lite slave (axi) at its north end
# east: error block input and butterfly output registers, around three fences: the core side of the
# register access (access) where the middle channel ends, the feedback filter with its sample and error
# registers and the top registers (filter) at the middle of the east edge, and the symbol output
# registers (symbols) in the north-east corner
# registers and clock gates carry their instance's name, and the other cells are found from them by a
# search over nets of up to 32 pins

# the first pattern that matches decides, so symbols comes ahead of filter
set ::region_patterns {
  axi { u_axi.* }
  west { u_bins_input.* u_reset.* }
  symbols { u_dfe.u_output.symbols_* }
  filter { u_dfe.* u_registers.* }
  access { u_handshake.* u_master.* }
  east { u_error_input.* u_butterfly_output.* }
}
set ::region_names [concat [dict keys $::region_patterns] none]

# the side of the array that each fence lies on
set ::region_sides { axi west west west symbols east filter east access east east east }

# standard-cell area of the west and east regions, fences included
proc side_areas { areas } {
  set sides { west 0.0 east 0.0 }
  dict for { region side } $::region_sides {
    dict set sides $side [expr {[dict get $sides $side] + [dict get $areas $region]}]
  }
  return $sides
}

proc named_region { name } {
  dict for { region patterns } $::region_patterns {
    foreach pattern $patterns {
      if { [string match $pattern $name] } { return $region }
    }
  }
  return none
}

# the signal nets of a cell's pins that the search follows, leaving out wide nets such as resets
proc narrow_nets { inst direction } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { $direction eq "in" && ![$iterm isInputSignal] } { continue }
    if { $direction eq "out" && ![$iterm isOutputSignal] } { continue }
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 32 } {
      lappend nets $net
    }
  }
  return $nets
}

# a dict from each standard cell to its region or none
# logic joins the registers that it feeds when they all lie in one region, so that a path that
# crosses the die does so on a register's own wire; logic that feeds several regions, such as the
# inverter after a register that gives only QN, stays with the register that drives it
proc assign_regions { block } {
  set regions [dict create]
  set reach [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } { continue }
    set region [named_region [$inst getName]]
    dict set regions $inst $region
    if { $region ne "none" } {
      # the symbol registers take no logic along, so that the adders they share stay with the filter
      dict set reach $inst [expr {$region eq "symbols" ? "filter" : $region}]
      lappend queue $inst
    }
  }

  # the regions that each unnamed cell feeds
  while { [llength $queue] } {
    set next {}
    foreach inst $queue {
      foreach net [narrow_nets $inst in] {
        foreach other [$net getITerms] {
          if { ![$other isOutputSignal] } { continue }
          set driver [$other getInst]
          if { ![dict exists $regions $driver] || [dict get $regions $driver] ne "none" } { continue }
          set old [expr {[dict exists $reach $driver] ? [dict get $reach $driver] : {}}]
          set new [lsort -unique [concat $old [dict get $reach $inst]]]
          if { $new ne $old } {
            dict set reach $driver $new
            lappend next $driver
          }
        }
      }
    }
    set queue $next
  }
  set seeds {}
  dict for { inst region } $regions {
    if { $region eq "none" && [dict exists $reach $inst] && [llength [dict get $reach $inst]] == 1 } {
      dict set regions $inst [dict get $reach $inst]
    }
    if { [dict get $regions $inst] ni { none symbols } } { lappend seeds $inst }
  }

  # the rest joins its drivers, then its nearest named cell
  foreach direction { out any } {
    set queue $seeds
    while { [llength $queue] } {
      set next {}
      foreach inst $queue {
        set region [dict get $regions $inst]
        foreach net [narrow_nets $inst $direction] {
          foreach other [$net getITerms] {
            set neighbor [$other getInst]
            if { [dict exists $regions $neighbor] && [dict get $regions $neighbor] eq "none" } {
              dict set regions $neighbor $region
              lappend next $neighbor
              lappend seeds $neighbor
            }
          }
        }
      }
      set queue $next
    }
  }

  # cells between wide nets, such as the inverters of a decision, and those after the symbol registers
  # join the region of most of their neighbors
  dict for { inst region } $regions {
    if { $region ne "none" } { continue }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 1000 } { continue }
      foreach other [$net getITerms] {
        set neighbor [$other getInst]
        if { [dict exists $regions $neighbor] && [dict get $regions $neighbor] ne "none" } {
          dict incr votes [dict get $regions $neighbor]
        }
      }
    }
    if { [dict size $votes] } {
      dict set regions $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  return $regions
}

# standard-cell area of each region, in um2
proc region_areas { block regions } {
  set dbu [$block getDbUnitsPerMicron]
  foreach region $::region_names {
    set area($region) 0.0
  }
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
