read_db $::env(HOLD_START)
set block [ord::get_db_block]
set ::block $block

proc fail { message } {
  utl::error FLW 1201 "change list: $message"
}

proc write_lines { path lines } {
  set out [open $path w]
  foreach line $lines { puts $out $line }
  close $out
}

proc net_name { iterm } {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# names as the list writes them, or with the brackets escaped as the database keeps them
proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}
proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}

# the change list
set listed_rows {}
set file [open $::env(HOLD_CHANGES)]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  if { [string trim $line] eq "" || [string index $line 0] eq "#" } { continue }
  set fields [split $line "\t"]
  if { [llength $fields] != 3 || [lsearch $fields {}] >= 0 } {
    fail "line $number is not instance, pin and net separated by tabs: $line"
  }
  lappend listed_rows [concat $number $fields]
}
close $file
if { [llength $listed_rows] == 0 } { fail "no rows in $::env(HOLD_CHANGES)" }

# every instance and pin exists, each pin is named once, and only signal pins are named; the rows keep the
# database's names from here on
set rows {}
set seen [dict create]
set used [dict create]
set groups [dict create]
foreach row $listed_rows {
  lassign $row number inst_name pin_name net_name
  set inst [find_inst $inst_name]
  if { $inst eq "NULL" } { fail "line $number: no instance $inst_name" }
  set inst_name [$inst getName]
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" } { fail "line $number: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name" }
  if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } { fail "line $number: $inst_name/$pin_name is a supply pin" }
  if { [dict exists $seen "$inst_name/$pin_name"] } {
    fail "line $number names $inst_name/$pin_name again, after line [dict get $seen "$inst_name/$pin_name"]"
  }
  dict set seen "$inst_name/$pin_name" $number
  if { [regexp {^spare_([0-9]+)_[a-z0-9]+$} $inst_name - group] } {
    dict set used $inst_name $group
    dict set groups $group 1
  } elseif { [$inst isDoNotTouch] } {
    fail "line $number: $inst_name is dont_touch and not a spare"
  }
  set net [find_net $net_name]
  if { $net ne "NULL" } { set net_name [$net getName] }
  lappend rows [list $number $inst_name $pin_name $net_name]
}

# connections before the change, for the check that no other pin moves
set before [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} } {
      dict set before "[$inst getName]/[[$iterm getMTerm] getName]" [net_name $iterm]
    }
  }
}

# used spares and their groups' tie nets take changes, and nothing else loses dont_touch
foreach group [dict keys $groups] {
  set tie [$block findNet spare_${group}_tie_low]
  if { $tie eq "NULL" } { fail "spare group $group has no net spare_${group}_tie_low" }
  $tie setDoNotTouch 0
}
dict for { inst_name group } $used {
  [$block findInst $inst_name] setDoNotTouch 0
}

# touched nets: every net that the list names, created where new, and every net that a listed pin leaves
set prefix [expr {[info exists ::env(HOLD_NEW_PREFIX)] ? $::env(HOLD_NEW_PREFIX) : "eco2_"}]
set touched [dict create]
set created {}
foreach row $rows {
  lassign $row number inst_name pin_name net_name
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    if { ![string match ${prefix}* $net_name] } { fail "line $number: no net $net_name, and a new net's name starts with $prefix" }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend created $net_name
  }
  dict set touched $net_name $net
  set old [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  if { $old ne "NULL" } { dict set touched [$old getName] $old }
}
dict for { name net } $touched {
  if { [$net isSpecial] || [$net getSigType] ni {SIGNAL} } {
    fail "touched net $name is [expr {[$net isSpecial] ? "special" : [$net getSigType]}]"
  }
  if { [$net isDoNotTouch] } { fail "touched net $name is dont_touch" }
}

# a touched net loses its old wiring and is routed again, so none of it may lie above the layers that the
# change may use; a net with wiring above them that only loses pins keeps it, less the branches to those pins,
# which the next step takes off. Any other such net is listed with the rows that touch it before the stage stops.
set gaining [dict create]
foreach row $rows { dict set gaining [lindex $row 3] 1 }
set pruned [dict create]
set routed [dict create]
set top_level [[[[ord::get_db] getTech] findLayer $::env(HOLD_TOP_LAYER)] getRoutingLevel]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set high {}
dict for { name net } $touched {
  if { [$net getWire] eq "NULL" } {
    dict set routed $name $net
    continue
  }
  set layers {}
  $itr begin [$net getWire]
  while { [$itr next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } { set via [$shape getVia] }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if { [$layer getRoutingLevel] > $top_level && [$layer getName] ni $layers } { lappend layers [$layer getName] }
  }
  if { [llength $layers] && ![dict exists $gaining $name] } {
    dict set pruned $name $net
    puts "change list: touched net $name has wiring on [lsort $layers] and only loses pins, so it is pruned"
  } elseif { [llength $layers] } {
    set lines {}
    foreach row $rows {
      lassign $row number inst_name pin_name net_name
      set old [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      if { $net_name eq $name || ($old ne "NULL" && [$old getName] eq $name) } { lappend lines $number }
    }
    lappend high "$name on [lsort $layers] (lines $lines)"
    puts "change list: touched net $name has wiring on [lsort $layers], touched by lines $lines"
  } else {
    dict set routed $name $net
  }
}
if { [llength $high] } {
  fail "[llength $high] touched nets have wiring above $::env(HOLD_TOP_LAYER), which would change: [join $high {, }]"
}

# wires off, then the pins moved
set destroyed 0
dict for { name net } $routed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
foreach row $rows {
  lassign $row number inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  if { [net_name $iterm] ne $net_name } { fail "line $number: $inst_name/$pin_name did not join $net_name" }
}

# no pin outside the list moved
set listed [dict create]
foreach row $rows { dict set listed "[lindex $row 1]/[lindex $row 2]" 1 }
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    if { ![dict exists $before $key] || [dict exists $listed $key] } { continue }
    if { [dict get $before $key] ne [net_name $iterm] } {
      fail "$key moved from [dict get $before $key] to [net_name $iterm] without a row"
    }
  }
}

# drivers and loads of a net, ports included
proc count_pins { net } {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    set io [[$iterm getMTerm] getIoType]
    if { $io eq "OUTPUT" } { incr drivers } elseif { $io eq "INPUT" } { incr loads } else { incr drivers; incr loads }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { incr drivers } else { incr loads }
  }
  return [list $drivers $loads]
}

# a used spare has every input on a real net and its output in use
dict for { inst_name group } $used {
  foreach iterm [[$block findInst $inst_name] getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } { continue }
    set net [$iterm getNet]
    set name [net_name $iterm]
    if { [$mterm getIoType] eq "INPUT" } {
      if { $net eq "NULL" || [regexp {^spare_[0-9]+_tie_low$} $name] } {
        fail "used spare $inst_name has input [$mterm getName] on [expr {$name eq "" ? "no net" : $name}]"
      }
    } elseif { $net eq "NULL" || [lindex [count_pins $net] 1] == 0 } {
      fail "used spare $inst_name drives nothing from [$mterm getName]"
    }
  }
}

# every touched net has one driver, and loads unless it is a tie net
dict for { name net } $touched {
  lassign [count_pins $net] drivers loads
  if { $drivers != 1 } { fail "touched net $name has $drivers drivers" }
  if { $loads == 0 && ![regexp {^spare_[0-9]+_tie_low$} $name] } { fail "touched net $name has no load" }
}

# the patched database and DEF, and the lists of the later stages
write_db $::env(HOLD_PATCHED_DB)
write_def $::env(HOLD_PATCHED_DEF)
write_lines $::env(HOLD_TOUCHED) [lsort [dict keys $touched]]
write_lines $::env(HOLD_ROUTED) [lsort [dict keys $routed]]
write_lines $::env(HOLD_PRUNED) [lsort [dict keys $pruned]]
write_lines $::env(HOLD_USED) [lsort -dictionary [dict keys $used]]
set kept {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } { lappend kept "instance [$inst getName]" }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } { lappend kept "net [$net getName]" }
}
write_lines $::env(HOLD_DONT_TOUCH) $kept

set kinds [dict create]
dict for { inst_name group } $used {
  dict incr kinds [[[$block findInst $inst_name] getMaster] getName]
}
set report [open $::env(HOLD_REPORT) w]
puts $report "rows [llength $rows]"
puts $report "used spares [dict size $used] in groups [lsort -integer [dict keys $groups]]"
dict for { master count } $kinds { puts $report "  $master $count" }
puts $report "touched nets [dict size $touched], created [llength $created], routed again [dict size $routed] (wires destroyed $destroyed), pruned [dict size $pruned]"
puts $report "dont_touch kept on [llength $kept] instances and nets"
close $report
