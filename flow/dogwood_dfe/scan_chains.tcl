# the top's scan chains, after the first global placement
# the flops are put in one order and cut into SCAN_CHAINS chains of equal length: up the west region,
# across the die once, then down and up vertical strips of the east side, so that no chain goes back
# and forth between the regions
# the flow sources this inside a procedure, so what the procedures share is global

set ::block [ord::get_db_block]
set block $::block
set chains $::env(SCAN_CHAINS)
for { set chain 0 } { $chain < $chains } { incr chain } {
  if { [$block findBTerm "scan_in\[$chain\]"] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL" } {
    utl::error FLW 941 "no scan port for chain $chain"
  }
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  if { [$iterm getNet] eq "NULL" } {
    $iterm connect [odb::dbNet_create $::block [$inst getName]_scan]
  }
  return [$iterm getNet]
}

# the sides part at the middle of the partition array
set lefts {}
set rights {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend lefts [$box xMin]
    lappend rights [$box xMax]
  }
}
set middle [expr {([tcl::mathfunc::min {*}$lefts] + [tcl::mathfunc::max {*}$rights]) / 2}]
set west {}
set east {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  lassign [$inst getLocation] x y
  if { $x < $middle } {
    lappend west [list $inst $x $y]
  } else {
    lappend east [list $inst $x $y]
  }
}

# west region from south to north, then the east side in strips from west to east, the first one
# downwards from the north
set order [lsort -integer -index 2 $west]
set east [lsort -integer -index 1 $east]
set strips 8
for { set strip 0 } { $strip < $strips } { incr strip } {
  set first [expr {$strip * [llength $east] / $strips}]
  set last [expr {($strip + 1) * [llength $east] / $strips - 1}]
  if { $strip % 2 } {
    lappend order {*}[lsort -integer -index 2 [lrange $east $first $last]]
  } else {
    lappend order {*}[lsort -integer -decreasing -index 2 [lrange $east $first $last]]
  }
}
set order [lmap flop $order { lindex $flop 0 }]
set count [llength $order]

set lengths {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set flops [lrange $order [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

  # scan_in to the first flop, each flop to the next, the last flop to scan_out
  [[lindex $flops 0] findITerm SI] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for { set index 1 } { $index < [llength $flops] } { incr index } {
    [[lindex $flops $index] findITerm SI] connect [output_net [lindex $flops [expr {$index - 1}]]]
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
  $scan_out connect [output_net [lindex $flops end]]
  lappend lengths [llength $flops]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chains $chains"
puts $report "lengths $lengths"
puts $report "west flops [llength $west], east flops [llength $east]"
close $report
utl::info FLW 942 "scan chains: $count flops in $chains chains of $lengths, [llength $west] of them west"
