# cells that the flow adds (port buffers, repair buffers) belong to no region, or to that of the
# net's driver, and the placers keep a cell in its region and every other cell out of all of them, so a
# path would leave its fence for each buffer, or a buffer be pulled back across the die
# each such cell joins the region in which it stands, and a port buffer the region at its pin, where it
# is moved; run before each legalization
# the flow sources this inside a procedure, so what the procedures share is global

set ::block [ord::get_db_block]
set dbu [$::block getDbUnitsPerMicron]
set ::reach [expr {round(2.0 * $dbu)}]

# the box of a region that holds a point, or the nearest within reach
proc region_box { x y } {
  set best {}
  set best_distance $::reach
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      if { max($dx, $dy) <= $best_distance } {
        set best [list $region $box]
        set best_distance [expr {max($dx, $dy)}]
      }
    }
  }
  return $best
}

proc port_location { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return {}
}

proc inside { region x y } {
  foreach box [$region getBoundaries] {
    if { $x >= [$box xMin] - $::reach && $x <= [$box xMax] + $::reach && $y >= [$box yMin] - $::reach && $y <= [$box yMax] + $::reach } {
      return 1
    }
  }
  return 0
}

set joined [dict create]
set released 0
set core [$::block getCoreArea]
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isCore] || [$inst isFixed] } { continue }
  if { [string match TAPCELL* [$master getName]] } { continue }
  lassign [$inst getLocation] x y
  set sequential [expr {[$inst findITerm CLK] ne "NULL"}]

  # a buffer that repair put on a net from another region takes the region of its driver, wherever
  # it stands, so legalization would pull it back there; a register or clock gate keeps its group,
  # and legalization takes it back into it
  set group [$inst getGroup]
  if { $group ne "NULL" } {
    if { [inside [$group getRegion] $x $y] || $sequential } { continue }
    $group removeInst $inst
    incr released
  }

  # a port buffer goes to its pin; a register never does, since before the tree its clock pin shares
  # the core_clk port's net, and the move would take it to the foot of the die
  set port [expr {$sequential ? {} : [port_location $inst]}]
  if { [llength $port] } {
    lassign $port x y
  }
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]

  set found [region_box $x $y]
  if { [llength $found] } {
    lassign $found region box
    set x [expr {max([$box xMin], min($x, [$box xMax] - [$master getWidth]))}]
    set y [expr {max([$box yMin], min($y, [$box yMax] - [$master getHeight]))}]
    [lindex [$region getGroups] 0] addInst $inst
    dict incr joined [$region getName]
  }
  $inst setLocation $x $y
}
puts "region cells: [expr {[dict size $joined] ? $joined : {none}}] joined, $released taken from a region they stand outside"
