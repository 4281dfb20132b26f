read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)
set prefix $::env(ECO_PREFIX)

# the start as DEF too, for tools that read no database of the layout tool
write_def $::env(ECO_START_DEF)

# start cells by name, so that later stages tell new cells from them
set start_file [open $::env(ECO_START_CELLS) w]
foreach inst [$block getInsts] { puts $start_file [$inst getName] }
close $start_file

proc ::eco_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc ::eco_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 1101 "no master $name"
  }
  return $master
}

# a tap buffer on the register's true output net, standing against the register, and an inverter
# behind it where a cone reads the register's QN
set tap_cell $::env(ECO_TAP_CELL)
set tap_index 0
set taps_file [open $::env(ECO_TAPS) w]
foreach tap $eco_taps {
  lassign $tap register pin root root_pin
  set register_inst [$block findInst $register]
  set root_inst [$block findInst $root]
  if { $register_inst eq "NULL" || $root_inst eq "NULL" } {
    utl::error FLW 1102 "tap of $register: no $register or $root in the start database"
  }
  set true_net [[$root_inst findITerm $root_pin] getNet]
  set name ${prefix}tap_$tap_index
  set buffer [odb::dbInst_create $block [eco_master $tap_cell] $name]
  [$buffer findITerm A] connect $true_net
  [$buffer findITerm Y] connect [eco_net ${name}_out]
  $buffer setLocation {*}[$register_inst getLocation]
  set tap_net($register) [eco_net ${name}_out]
  puts $taps_file [list $name $register]
  set tap_of($register) $tap_index
  incr tap_index
}

close $taps_file

proc ::eco_reference { reference } {
  upvar #0 tap_net tap_net tap_of tap_of prefix prefix
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch $kind {
    net { return [eco_net $first] }
    start {
      set inst [$block findInst $first]
      if { $inst eq "NULL" } { utl::error FLW 1103 "no start cell $first" }
      set net [[$inst findITerm $second] getNet]
      if { $net eq "NULL" } { utl::error FLW 1104 "start pin $first/$second has no net" }
      return $net
    }
    tap {
      if { $second eq "true" } { return $tap_net($first) }
      set name ${prefix}tap_$tap_of($first)_inverted
      if { [$block findInst $name] eq "NULL" } {
        set inverter [odb::dbInst_create $block [eco_master $::env(ECO_TAP_INVERTER)] $name]
        [$inverter findITerm A] connect $tap_net($first)
        [$inverter findITerm Y] connect [eco_net ${name}_out]
        $inverter setLocation {*}[[$block findInst $first] getLocation]
      }
      return [eco_net ${name}_out]
    }
  }
  utl::error FLW 1105 "unknown cone reference $reference"
}

# registers and gates of the cones, with brackets in a name escaped as the netlist reader stores them, so
# that a DEF writes the name whole and not as a bus bit
set added {}
foreach entry [concat $eco_registers $eco_gates] {
  lassign $entry name master pins
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  if { $inst eq "NULL" } { utl::error FLW 1106 "cell $name exists in the start database" }
  foreach pin $pins {
    lassign $pin pin_name kind first second
    set iterm [$inst findITerm $pin_name]
    if { $iterm eq "NULL" } { utl::error FLW 1107 "$master has no pin $pin_name" }
    $iterm connect [eco_reference [list $kind $first $second]]
  }
  lappend added $name
}

# changed registers take their new cones
set released {}
foreach entry $eco_changed {
  lassign $entry register pin reference
  set iterm [[$block findInst $register] findITerm $pin]
  lappend released [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_reference $reference]
}

# start gates that no longer drive anything leave, then those that fed only them
set removed {}
set lost [dict create]
while { [llength $released] } {
  set next {}
  foreach net [lsort -unique $released] {
    if { [catch { $net getName }] } { continue }
    dict set lost [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } { incr loads }
    }
    if { $loads || [llength [$net getBTerms]] } { continue }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq {} || [[$driver getMaster] isBlock] } { continue }
    set busy 0
    foreach iterm [$driver getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net } {
        foreach other [[$iterm getNet] getITerms] {
          if { [$other isInputSignal] } { incr busy }
        }
      }
    }
    if { $busy } { continue }
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if { [$iterm isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL" } {
        lappend next $input_net
      }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    if { [llength [$net getITerms]] == 0 } {
      dict unset lost [$net getName]
      odb::dbNet_destroy $net
    }
  }
  set released $next
}

# the added flops become scan flops
source $::env(PROJECT_FLOW)/scan_swap.tcl
global_connect

set report [open $::env(ECO_REPORT) w]
puts $report "taps $tap_index"
puts $report "added [llength $added]"
puts $report "removed [llength $removed]"
close $report
set lost_file [open $::env(ECO_TOUCHED_NETS) w]
foreach name [dict keys $lost] { puts $lost_file $name }
close $lost_file
set removed_file [open $::env(ECO_REMOVED) w]
foreach entry $removed { puts $removed_file $entry }
close $removed_file
utl::info FLW 1108 "import: [llength $added] cells of the cones, $tap_index taps, [llength $removed] start cells removed"
write_db $::env(ECO_DB)
