set check clock-spread
source [file join [file dirname [info script]] flat_design.tcl]

set port_bound $::env(CLOCK_SPREAD_PORT_PS)
set cfg_port_bound $::env(CLOCK_SPREAD_CFG_PORT_PS)
set block_bound $::env(CLOCK_SPREAD_BLOCK_PS)
set cfg_mean_bound $::env(CLOCK_SPREAD_CFG_MEAN_PS)
set net_bound $::env(CLOCK_NET_MAX_OHM)

foreach clock {core_clk cfg_clk} {
    if {![llength [get_clocks -quiet $clock]]} {
        stop "no clock $clock in the constraints"
    }
    if {![get_property [get_clocks $clock] is_propagated]} {
        stop "$clock is not propagated, so its arrivals are ideal"
    }
}

# level of a pin or net: the partition instance it lies in, or top
proc level {name} {
    foreach instance $::instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}

# sinks as the port budgets choose them: rising-edge registers, without macros and clock gates, each at the midpoint
# of its early and late arrival
proc sinks {clock} {
    set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
            continue
        }
        with_output_to_variable text { report_arrival -digits 3 $pin }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            stop "no arrival of $clock at [get_full_name $pin]: [string trim $text]"
        }
        dict set found [get_full_name $pin] [expr {($early + $late) / 2 - $rise}]
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# the register furthest from a mean, as {distance pin}
proc furthest {arrivals mean} {
    set worst {-1 ""}
    dict for {pin time} $arrivals {
        if {abs($time - $mean) > [lindex $worst 0]} {
            set worst [list [expr {abs($time - $mean)}] $pin]
        }
    }
    return $worst
}

set arrivals {}
set means {}
foreach clock {core_clk cfg_clk} {
    dict set arrivals $clock [sinks $clock]
    if {![dict size [dict get $arrivals $clock]]} {
        stop "no registers of $clock found"
    }
    dict set means $clock [mean [dict values [dict get $arrivals $clock]]]
}
set block_mean [dict get $means core_clk]
lassign [furthest [dict get $arrivals core_clk] $block_mean] block_distance block_pin

# registers by instance, so that a path's data pin finds its register's clock pin
set register_of {}
dict for {clock pins} $arrivals {
    foreach pin [dict keys $pins] {
        dict set register_of [file dirname $pin] [list $clock $pin]
    }
}

# port registers: the register that each input path ends at and each output path starts at, counted only where the
# port has a delay against a clock, which leaves out the resets
set path_limit 100000
set port_registers {core_clk {} cfg_clk {}}
set partition_port_registers {}
set other_ends {}
foreach {side ports} [list input [all_inputs] output [all_outputs]] {
    set options [expr {$side eq "input" ? [list -from $ports] : [list -to $ports]}]
    set ends [find_timing_paths {*}$options -path_delay max -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $ends] >= $path_limit} {
        stop "$path_limit or more $side port paths, more than the search returns"
    }
    foreach end $ends {
        set clock_side [expr {$side eq "input" ? "startpoint_clock" : "endpoint_clock"}]
        if {![llength [get_property $end $clock_side]]} {
            continue
        }
        set pin [get_full_name [get_property $end [expr {$side eq "input" ? "endpoint" : "startpoint"}]]]
        if {![dict exists $register_of [file dirname $pin]]} {
            dict set other_ends $pin 1
            continue
        }
        lassign [dict get $register_of [file dirname $pin]] clock clock_pin
        if {[level $clock_pin] eq "top"} {
            dict set port_registers $clock $clock_pin [dict get $arrivals $clock $clock_pin]
        } else {
            dict set partition_port_registers $clock_pin [dict get $arrivals $clock $clock_pin]
        }
    }
}
if {![dict size [dict get $port_registers core_clk]]} {
    stop "no port registers of core_clk found"
}
lassign [furthest [dict get $port_registers core_clk] $block_mean] port_distance port_pin
set cfg_distance ""
set cfg_pin ""
if {[dict size [dict get $port_registers cfg_clk]]} {
    lassign [furthest [dict get $port_registers cfg_clk] [dict get $means cfg_clk]] cfg_distance cfg_pin
}

# groups: top registers, each instance, port registers
set groups {}
dict for {pin time} [dict get $arrivals core_clk] {
    dict lappend groups [level $pin] $time
}
dict set groups "top port registers" [dict values [dict get $port_registers core_clk]]
if {[dict size $partition_port_registers]} {
    dict set groups "partition registers on port paths" [dict values $partition_port_registers]
}
dict set groups "cfg_clk registers" [dict values [dict get $arrivals cfg_clk]]
dict set groups "cfg_clk port registers" [dict values [dict get $port_registers cfg_clk]]

# clock nets: every net driven by a cell output of a clock network, and the clock port nets at both levels
set clock_nets {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[get_property [get_cells -of_objects $pin] is_hierarchical]} {
        continue
    }
    if {[sta::is_clock $pin]} {
        dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
}
foreach port [get_ports {core_clk cfg_clk}] {
    dict set clock_nets [get_full_name [get_nets -of_objects $port]] 1
}
foreach instance $instances {
    if {![llength [get_nets -quiet $instance/core_clk]]} {
        stop "no net core_clk inside $instance"
    }
    dict set clock_nets $instance/core_clk 1
}

# the parasitics name a partition's nets once for all its instances
set wanted(top) {}
set wanted(partition) {}
foreach net [dict keys $clock_nets] {
    set instance [level $net]
    if {$instance eq "top"} {
        dict lappend wanted(top) [string map {\\ {}} $net] $net
    } else {
        dict lappend wanted(partition) [string map {\\ {}} [string range $net [string length $instance/] end]] $net
    }
}

# resistance from the driver to the furthest load along the extracted tree
proc path_resistance {driver loads resistors} {
    set next {}
    foreach {from to ohms} $resistors {
        dict lappend next $from $to $ohms
        dict lappend next $to $from $ohms
    }
    set reached [dict create $driver 0.0]
    set queue [list $driver]
    while {[llength $queue]} {
        set queue [lassign $queue node]
        if {![dict exists $next $node]} {
            continue
        }
        foreach {other ohms} [dict get $next $node] {
            if {![dict exists $reached $other]} {
                dict set reached $other [expr {[dict get $reached $node] + $ohms}]
                lappend queue $other
            }
        }
    }
    set furthest 0.0
    foreach load $loads {
        if {![dict exists $reached $load]} {
            return -1
        }
        set furthest [expr {max($furthest, [dict get $reached $load])}]
    }
    return $furthest
}

# total resistance, capacitance and driver-to-load resistance of the named nets in a parasitics file, as
# {name {ohm fF ohm}}
proc net_totals {file names} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set ohm_unit ""
    set farad_unit ""
    set map {}
    set totals {}
    set net ""
    set section ""
    set number 0
    foreach line [split $text \n] {
        incr number
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^\*R_UNIT\s+([0-9.eE+-]+)\s+(OHM|KOHM)} $line -> value unit]} {
            set ohm_unit [expr {$value * ($unit eq "KOHM" ? 1000.0 : 1.0)}]
        } elseif {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(PF|FF|NF)} $line -> value unit]} {
            set farad_unit [expr {$value * [dict get {FF 1.0 PF 1000.0 NF 1e6} $unit]}]
        } elseif {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index name] && $net eq ""} {
            set name [string map {\\ {}} $name]
            if {[dict exists $names $name]} {
                dict set map $index $name
            }
        } elseif {[regexp {^\*D_NET\s+(\S+)\s+([0-9.eE+-]+)} $line -> index capacitance]} {
            set name [expr {[dict exists $map $index] ? [dict get $map $index] : [string map {\\ {}} $index]}]
            if {[dict exists $names $name]} {
                set net $name
                set capacitances($net) $capacitance
                set resistors($net) {}
                set drivers($net) {}
                set loads($net) {}
            } else {
                set net ""
            }
            set section ""
        } elseif {$net eq ""} {
            continue
        } elseif {[regexp {^\*(CONN|CAP|RES|INDUC)$} $line -> section]} {
        } elseif {$line eq "*END"} {
            set net ""
        } elseif {$section eq "CONN"} {
            if {![regexp {^\*(P|I)\s+(\S+)\s+(I|O|B)\M} $line -> kind node direction]} {
                stop "unparsed line $number of $file: $line"
            }
            if {($kind eq "P") == ($direction eq "I") || $direction eq "B"} {
                lappend drivers($net) $node
            } else {
                lappend loads($net) $node
            }
        } elseif {$section eq "RES"} {
            if {![regexp {^[0-9]+\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)$} $line -> from to ohms]} {
                stop "unparsed line $number of $file: $line"
            }
            lappend resistors($net) $from $to $ohms
        }
    }
    foreach net [array names capacitances] {
        if {[llength $drivers($net)] != 1} {
            stop "clock net $net of $file has [llength $drivers($net)] drivers"
        }
        set path [path_resistance [lindex $drivers($net) 0] $loads($net) $resistors($net)]
        if {$path < 0} {
            stop "clock net $net of $file does not join its driver to every load"
        }
        set total [tcl::mathop::+ 0.0 {*}[lmap {from to ohms} $resistors($net) { set ohms }]]
        dict set totals $net [list $total $capacitances($net) $path]
    }
    if {$ohm_unit eq "" || $farad_unit eq ""} {
        stop "no resistance or capacitance unit in $file"
    }
    return [dict map {name values} $totals {
        lassign $values total capacitance path
        list [expr {$total * $ohm_unit}] [expr {$capacitance * $farad_unit}] [expr {$path * $ohm_unit}]
    }]
}

set nets {}
foreach {kind file} [list top $top_spef partition $partition_spef] {
    set totals [net_totals $file $wanted($kind)]
    dict for {name session_names} $wanted($kind) {
        if {![dict exists $totals $name]} {
            stop "clock net $name not in $file"
        }
        set label [expr {$kind eq "top" ? $name : "$partition/$name ([llength $session_names] instances)"}]
        dict set nets $label [dict get $totals $name]
    }
}
set by_resistance [lsort -real -decreasing -stride 2 -index {1 2} $nets]
set by_capacitance [lsort -real -decreasing -stride 2 -index {1 1} $nets]
set high_nets [dict filter $nets script {name values} { expr {[lindex $values 2] > $net_bound} }]

# bounds
if {$block_distance > $block_bound} {
    fail [format "a register %.1f ps from the block mean of core_clk, over the bound of %s ps: %s" $block_distance $block_bound $block_pin]
}
if {$port_distance > $port_bound} {
    fail [format "port registers %.1f ps from the block mean of core_clk, over the bound of %s ps: %s" $port_distance $port_bound $port_pin]
}
if {$cfg_distance ne "" && $cfg_distance > $cfg_port_bound} {
    fail [format "cfg_clk port registers %.1f ps from the mean of cfg_clk, over the bound of %s ps: %s" $cfg_distance $cfg_port_bound $cfg_pin]
}
set cfg_offset [expr {abs([dict get $means cfg_clk] - $block_mean)}]
if {$cfg_offset > $cfg_mean_bound} {
    fail [format "cfg_clk mean %.1f ps from the block mean of core_clk, over the bound of %s ps" $cfg_offset $cfg_mean_bound]
}
if {[dict size $high_nets]} {
    lassign [lrange $by_resistance 0 1] name values
    fail [format "%d clock nets over %s ohm from driver to load, the highest %s with %.0f ohm" [dict size $high_nets] $net_bound $name [lindex $values 2]]
}

# text report
file mkdir $::env(FLAT_REPORTS)
set report $::env(FLAT_REPORTS)/$corner.rpt
set out [open $report w]
puts $out "clock spread of the whole block, $mode mode, $corner corner (ps)\n"
puts $out [format "core_clk registers %d, mean arrival %.1f, furthest %.1f (%s)" \
    [dict size [dict get $arrivals core_clk]] $block_mean $block_distance $block_pin]
puts $out [format "core_clk top port registers %d, furthest from the block mean %.1f (%s), bound %s" \
    [dict size [dict get $port_registers core_clk]] $port_distance $port_pin $port_bound]
puts $out [format "cfg_clk registers %d, mean arrival %.1f, port registers %d, furthest from that mean %s (%s), bound %s" \
    [dict size [dict get $arrivals cfg_clk]] [dict get $means cfg_clk] [dict size [dict get $port_registers cfg_clk]] \
    [expr {$cfg_distance eq "" ? "none" : [format %.1f $cfg_distance]}] $cfg_pin $cfg_port_bound]
puts $out [format "cfg_clk mean from the block mean of core_clk %.1f, bound %s" $cfg_offset $cfg_mean_bound]
puts $out "partition registers on port paths [dict size $partition_port_registers], endpoints of port paths that are no register [dict size $other_ends]"
puts $out "block bound $block_bound, clock net bound $net_bound ohm\n"
puts $out [format "%-36s %7s %9s %9s %9s %9s %9s" group count min mean max "min-mean" "max-mean"]
dict for {group times} $groups {
    if {![llength $times]} {
        puts $out [format "%-36s %7d" $group 0]
        continue
    }
    set reference [expr {[string match cfg_clk* $group] ? [dict get $means cfg_clk] : $block_mean}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $out [format "%-36s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $group [llength $times] $low [mean $times] $high \
        [expr {$low - $reference}] [expr {$high - $reference}]]
}
puts $out "\nclock nets [dict size $nets] (a partition's nets once for all instances), by driver-to-load resistance"
puts $out [format "%9s %9s %9s  %s" "total ohm" fF "path ohm" net]
foreach {name values} [lrange $by_resistance 0 39] {
    puts $out [format "%9.1f %9.2f %9.1f  %s" {*}$values $name]
}
puts $out "\nby capacitance"
foreach {name values} [lrange $by_capacitance 0 39] {
    puts $out [format "%9.1f %9.2f %9.1f  %s" {*}$values $name]
}
puts $out "\ntop port registers of core_clk furthest from the block mean"
set ranked [lsort -real -decreasing -index 0 [lmap {pin time} [dict get $port_registers core_clk] { list [expr {abs($time - $block_mean)}] $time $pin }]]
foreach entry [lrange $ranked 0 19] {
    puts $out [format "%9.1f at %9.1f  %s" {*}$entry]
}
if {[dict size $other_ends]} {
    puts $out "\nendpoints of port paths that are no register: [dict keys $other_ends]"
}
close $out

# every register's arrival, for comparisons
set out [open $::env(FLAT_REPORTS)/${corner}_arrivals.tsv w]
dict for {clock pins} $arrivals {
    dict for {pin time} $pins {
        puts $out [join [list $clock $pin [format %.3f $time]] \t]
    }
}
close $out

# one line of the summary
lassign [lrange $by_resistance 0 1] worst_net worst_values
set row [list $corner [dict size [dict get $arrivals core_clk]] [format %.1f $block_mean] [format %.1f $block_distance] \
    [dict size [dict get $port_registers core_clk]] [format %.1f $port_distance] [dict size [dict get $port_registers cfg_clk]] \
    [expr {$cfg_distance eq "" ? "none" : [format %.1f $cfg_distance]}] [format %.1f [lindex $worst_values 2]] \
    [format %.1f [lindex [lindex $by_capacitance 1] 1]] [dict size $nets] [expr {[llength $failures] ? "FAIL" : "PASS"}]]
set out [open $::env(FLAT_REPORTS)/$corner.tsv w]
puts $out [join $row \t]
close $out

puts [format "clock-spread: %s mean %.1f ps, furthest register %.1f ps, port registers %.1f ps, highest clock net %.1f ohm from driver to load (%s), report %s" \
    $corner $block_mean $block_distance $port_distance [lindex $worst_values 2] $worst_net $report]
if {[llength $failures]} {
    exit 1
}
puts "clock-spread: PASS $corner"
