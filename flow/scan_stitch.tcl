# the flow sources this inside a procedure, so the procedures share globals

set ::block [ord::get_db_block]
set block $::block
set dbu [$block getDbUnitsPerMicron]
# own chains on scan_in[0] to scan_in[SCAN_CHAINS - 1]
set chains $::env(SCAN_CHAINS)
for { set chain 0 } { $chain < $chains } { incr chain } {
  if { [$block findBTerm "scan_in\[$chain\]"] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL" } {
    utl::error FLW 920 "no scan port for chain $chain"
  }
}

set ::sync_patterns [expr {[info exists ::env(SCAN_SYNC_FIRST_STAGES)] ? $::env(SCAN_SYNC_FIRST_STAGES) : {}}]
proc output_net { inst } {
  set iterm [$inst findITerm QN]
  if { [$iterm getNet] eq "NULL" } {
    $iterm connect [odb::dbNet_create $::block [$inst getName]_scan]
  }
  return [$iterm getNet]
}

proc first_sync_stage { inst } {
  foreach pattern $::sync_patterns {
    if { [string match $pattern [$inst getName]] } { return 1 }
  }
  return 0
}

# one chain per vertical strip of equal flop count
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

set lengths {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]

  # up the west half and down the east, to start and end by the south edge
  set middle [lindex $strip [expr {[llength $strip] / 2}] 1]
  set up {}
  set down {}
  foreach flop $strip {
    if { [lindex $flop 1] < $middle } { lappend up $flop } else { lappend down $flop }
  }
  set order [concat [lsort -integer -index 2 $up] [lsort -integer -decreasing -index 2 $down]]
  set order [lmap flop $order { lindex $flop 0 }]

  # a chain must not end on the first stage of a synchronizer
  set end [expr {[llength $order] - 1}]
  while { $end > 0 && [first_sync_stage [lindex $order $end]] } { incr end -1 }
  if { $end < [llength $order] - 1 } {
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
  }

  # scan_in to the first flop, each flop to the next, the last flop to scan_out
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [[lindex $order 0] findITerm SI] connect $scan_in
  for { set index 1 } { $index < [llength $order] } { incr index } {
    set previous [output_net [lindex $order [expr {$index - 1}]]]
    [[lindex $order $index] findITerm SI] connect $previous
  }

  # the port's constant driver gives way to the chain
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if { $old ne "NULL" } {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if { [string match TIE* [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
      }
    }
    $scan_out disconnect
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect [output_net [lindex $order end]]
  lappend lengths [llength $order]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chains $chains"
puts $report "lengths $lengths"
close $report
utl::info FLW 921 "scan chains: $count flops in $chains chains of $lengths"
