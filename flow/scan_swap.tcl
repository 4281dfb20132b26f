set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 910 "scan_en has no net"
}

# DFFHQN to SDFH of the same drive and threshold
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive threshold] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if { $scan_master eq "NULL" } {
    utl::error FLW 911 "no scan twin for $master"
  }

  # the masters differ in pins, so the flop is rebuilt under its own name
  set name [$inst getName]
  set nets {}
  foreach pin { CLK D QN } {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_unscanned
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $nets {
    if { $net ne "NULL" } { [$scan_flop findITerm $pin] connect $net }
  }
  odb::dbInst_destroy $inst
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# the reset synchronizers' flops have an asynchronous reset and no scan twin
set left 0
foreach inst [$block getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] } {
    incr left
  }
}
utl::info FLW 913 "scan swap: $swapped flops swapped, $left flops left off the chains"
