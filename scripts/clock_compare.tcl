set timer $::env(COMPARE_TIMER)
set corner $::env(COMPARE_CORNER)

proc stop {text} {
    puts "clock-compare: FAIL $::timer $::corner: $text"
    exit 1
}

# the flow's libraries of the corner, the partition's view among them
set libraries [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
set lefs [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS) $::env(COMPARE_MACRO_LEFS)]
set netlist $::env(COMPARE_NETLIST)
set spef $::env(COMPARE_SPEF_[string toupper $corner])
set sdc $::env(COMPARE_SDC)
foreach file [concat $lefs $libraries [list $netlist $spef $sdc]] {
    if {![file readable $file]} {
        stop "missing file $file"
    }
}

# the top alone, each partition by its Liberty view
foreach lef $lefs {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
if {[catch { link_design $::env(DESIGN_NAME) } result]} {
    stop "$::env(DESIGN_NAME) does not link: $result"
}
if {[catch { read_spef $spef } result]} {
    stop "parasitics $spef do not read: $result"
}
set ::clock_tree_built 1
if {[catch { source $sdc } result]} {
    stop "constraints: $result"
}

# clock nets, each with its driver and loads
set nets {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] [list $pin [get_pins -of_objects $net -filter "direction == input"]]
    }
}
# a port's net by its name, which both timers give it
foreach port [get_ports {core_clk cfg_clk}] {
    set net [get_nets -quiet [get_full_name $port]]
    if {![llength $net]} {
        stop "no net [get_full_name $port]"
    }
    dict set nets [get_full_name $net] [list $port [get_pins -of_objects $net -filter "direction == input"]]
}
if {![dict size $nets]} {
    stop "no clock nets found"
}

# early and late arrival at each pin of those nets from the rising clock edge, a register's or partition's clock pin
# being a load
# the tree inverts on some branches, and a pin's arrival properties take the worse of both clock edges, so the
# transition from the rising edge is the earlier one; that holds while every arrival is under half a period
set half_period [expr {[get_property [get_clocks core_clk] period] / 2}]
proc arrival {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        return {- -}
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        stop "no arrival at [get_full_name $pin]"
    }
    set edge [expr {$rise < $fall ? "rise" : "fall"}]
    set late [get_property $pin arrival_max_$edge]
    if {$late >= $::half_period} {
        stop "[get_full_name $pin] arrives $late ps after the edge, over half a period"
    }
    return [list [get_property $pin arrival_min_$edge] $late]
}

set out [open $::env(COMPARE_OUT) w]
set pins 0
dict for {net ends} $nets {
    lassign $ends driver loads
    set driver_name [get_full_name $driver]
    puts $out [join [list $net driver $driver_name {*}[arrival $driver]] \t]
    foreach load $loads {
        puts $out [join [list $net load [get_full_name $load] {*}[arrival $load]] \t]
        incr pins
    }
}
close $out

# how the delay of a clock buffer and of the wire behind it is worked out, in the log
set driven [lsort [dict keys [dict filter $nets script {net ends} { expr {![llength [get_ports -quiet [get_full_name [lindex $ends 0]]]]} }]]]
lassign [dict get $nets [lindex $driven 0]] driver loads
set cell [get_cells -of_objects $driver]
set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
puts "clock-compare: $timer $corner delay calculation of [get_full_name $cell]"
report_dcalc -from $input -to $driver
puts "clock-compare: $timer $corner delay calculation of the wire from [get_full_name $driver] to [get_full_name [lindex $loads 0]]"
report_dcalc -from $driver -to [lindex $loads 0]

puts "clock-compare: $timer $corner [dict size $nets] clock nets, $pins loads, $::env(COMPARE_OUT)"
