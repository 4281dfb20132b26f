# the stitch runs after the port buffering here, so each scan port gets its buffer now, at its pin
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
if { $master eq "NULL" } {
  utl::error FLW 956 "no buffer master $::env(SCAN_PORT_BUFFER)"
}
set core [$block getCoreArea]

set buffered 0
foreach direction { in out } {
  for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
    set bterm [$block findBTerm "scan_${direction}\[$chain\]"]
    set chain_net [$bterm getNet]
    if { $chain_net eq "NULL" } {
      utl::error FLW 957 "scan_${direction}\[$chain\] has no net"
    }
    set buffer [odb::dbInst_create $block $master scan_${direction}put_$chain]
    if { $direction eq "in" } {
      # the port keeps its net, whose name is the port's, and the chain's loads move behind the buffer
      set loads [$chain_net getITerms]
      set buffered_net [odb::dbNet_create $block scan_in_chain_$chain]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered_net
      }
      [$buffer findITerm A] connect $chain_net
      [$buffer findITerm Y] connect $buffered_net
    } else {
      set port_net [odb::dbNet_create $block scan_out_port_$chain]
      $bterm disconnect
      $bterm connect $port_net
      [$buffer findITerm A] connect $chain_net
      [$buffer findITerm Y] connect $port_net
    }

    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
  }
}
global_connect
puts "scan port buffers: $buffered placed at their pins"
