set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partition $::env(FLAT_PARTITION)
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "$::check: FAIL $::mode $::corner: $text"
}

proc stop {text} {
    fail $text
    exit 1
}

# the flow's libraries of the corner, without the partition's own views, which its netlist replaces
set libraries {}
foreach library [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}] {
    if {![string match $partition* [file tail $library]]} {
        lappend libraries $library
    }
}

# the flow's abstracts, again without the partition's own
set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(FLAT_MACRO_LEFS)] {
    if {![string match $partition* [file tail $lef]]} {
        lappend lefs $lef
    }
}

# inputs, with the parasitics of the corner
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF_[string toupper $corner])
set partition_spef $::env(FLAT_PARTITION_SPEF_[string toupper $corner])
set sdc $::env(FLAT_SDC)
foreach file [concat $lefs $libraries [list $top_netlist $partition_netlist $top_spef $partition_spef $sdc]] {
    if {![file readable $file]} {
        stop "missing file $file"
    }
}
foreach lef $lefs {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}

# both levels, with the partitions kept as modules for their parasitics
read_verilog $top_netlist
read_verilog $partition_netlist
if {[catch { link_design -hier $::env(DESIGN_NAME) } result]} {
    stop "$::env(DESIGN_NAME) does not link: $result"
}

# the top's only modules are the partition's instances, each of which the hierarchical link gives a module of its own
set instances {}
foreach cell [get_cells -quiet -filter "is_hierarchical == true" *] {
    if {![string match $partition* [get_property $cell ref_name]]} {
        stop "[get_full_name $cell] is a module other than $partition"
    }
    lappend instances [get_full_name $cell]
}

# an instance whose cell or module was not read is an empty box
set unlinked {}
foreach cell [concat [get_cells *] {*}[lmap instance $instances { get_cells -quiet $instance/* }]] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
        lappend unlinked [get_full_name $cell]
    }
}
if {[llength $unlinked]} {
    stop "$::env(DESIGN_NAME) does not link: [llength $unlinked] instances without a cell or module, the first [lindex $unlinked 0]"
}
if {[llength $instances] != $::env(FLAT_PARTITIONS)} {
    stop "[llength $instances] instances of $partition, not $::env(FLAT_PARTITIONS)"
}

# parasitics, the partition's for every instance
if {[catch { read_spef $top_spef } result]} {
    stop "parasitics $top_spef do not read: $result"
}
foreach instance $instances {
    if {[catch { read_spef -path $instance $partition_spef } result]} {
        stop "parasitics $partition_spef do not read for $instance: $result"
    }
}

# a partition port net without its own section leaves no driver unannotated, because the top's parasitics annotate
# the same flat net, so the partition's file must name every port that reaches a pin inside
set channel [open $partition_spef]
set spef_ids {}
set spef_nets {}
while {[gets $channel line] >= 0} {
    if {[regexp {^(\*[0-9]+)\s+(\S+)\s*$} $line -> id name]} {
        dict set spef_ids $id [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> id]} {
        dict set spef_nets [expr {[dict exists $spef_ids $id] ? [dict get $spef_ids $id] : [string map {\\ {}} $id]}] 1
    }
}
close $channel
set instance [lindex $instances 0]
set bare_ports {}
foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set net [get_nets -quiet $instance/$port]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] && ![dict exists $spef_nets $port]} {
        lappend bare_ports $port
    }
}
if {[llength $bare_ports]} {
    fail "[llength $bare_ports] port nets of $partition without parasitics, the first [lindex $bare_ports 0]"
}

# constraints of the mode, with the tree built
set ::clock_tree_built 1
utl::teeStringBegin
set sdc_error [catch { source $sdc } sdc_result]
set sdc_messages [utl::teeStringEnd]

set expected_warnings $::env(FLAT_EXPECTED_WARNINGS)
foreach line [split $sdc_messages \n] {
    if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> kind code] && $code ni $expected_warnings} {
        fail "constraints: $line"
    }
}
if {$sdc_error} {
    stop "constraints: $sdc_result"
}

# the register files have a typical view only, which the partition's constraints derate by 10% and the top's do not
set register_files [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeregfile_128x64}]
if {[llength $register_files] != 2} {
    fail "register file views not found"
}
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# parasitics as read
# a driver whose net reaches no other pin or port has no wire to annotate
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded {}
foreach line [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count] && $count > 0} {
        fail "$count nets with part of their parasitics"
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : ""}]
    set ends [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] : 1}]
    if {[llength $driver] && $ends == 1} {
        lappend unloaded $name
    } else {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] nets without parasitics, the first driven by [lindex $unannotated 0]"
}

