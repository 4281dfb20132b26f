set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partition $::env(FLAT_PARTITION)
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "flat-timing: FAIL $::mode $::corner: $text"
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

# inputs
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)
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
read_spef $top_spef
foreach instance $instances {
    read_spef -path $instance $partition_spef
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

# clocks and endpoints
with_output_to_variable setup_check { check_setup -verbose -no_clock -unconstrained_endpoints -loops }
set unused_inputs {}
foreach line [split $setup_check \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        if {![llength [get_ports -quiet $name]] || [get_property [get_ports $name] direction] ne "input"} {
            fail "check_setup: $name"
        }
        lappend unused_inputs $name
    } elseif {[regexp {^Warning: There (is|are) [0-9]+ (unclocked|combinational|loop)} $line]} {
        fail "check_setup: $line"
    }
}

# worst slack of a set of paths and the line of its path, both empty where there is none
proc worst {side args} {
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 1 -format summary -digits 2 {*}$args
    }
    set worst ""
    set path ""
    foreach line [split $text \n] {
        if {[regexp {^(.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> path_line slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set path [regsub -all {\s+} $path_line { }]
        }
    }
    return [list $worst $path]
}

proc total {side} {
    with_output_to_variable text { report_tns -$side -digits 2 }
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
        stop "no figure in '$text' of report_tns"
    }
    return $value
}

# slack
set setup_wns [lindex [worst max] 0]
set setup_tns [total max]
set hold_wns [lindex [worst min] 0]
set hold_tns [total min]
if {$setup_wns eq "" || $hold_wns eq ""} {
    stop "no timed path"
}
if {$setup_wns < 0} {
    fail "setup slack $setup_wns ps"
}
if {$hold_wns < 0} {
    fail "hold slack $hold_wns ps"
}

# paths by level, and those that cross a partition's edge, with and without the scan chains
set boundary [get_pins [lmap instance $instances { string cat $instance /* }]]
set data_boundary [lmap pin $boundary { expr {[string match scan_* [file tail [get_full_name $pin]]] ? [continue] : $pin} }]
set top_ends [concat [get_cells -filter "is_hierarchical == false" *] [all_outputs]]
set levels [dict create top [list -to $top_ends] boundary [list -through $boundary] data_boundary [list -through $data_boundary]]
foreach instance $instances {
    dict set levels $instance [list -to [get_cells $instance/*]]
}
set slack_by_level {}
set path_by_level {}
dict for {level options} $levels {
    lassign [worst max {*}$options] setup setup_path
    lassign [worst min {*}$options] hold hold_path
    dict set slack_by_level $level [list $setup $hold]
    dict set path_by_level $level [list $setup_path $hold_path]
}

# reports
file mkdir $::env(FLAT_REPORTS)
set report $::env(FLAT_REPORTS)/${mode}_$corner.rpt
set out [open $report w]
puts $out "flat timing, $mode mode, $corner corner"
puts $out "setup wns $setup_wns tns $setup_tns, hold wns $hold_wns tns $hold_tns (ps)"
puts $out "nets without parasitics [llength $unannotated], drivers of nothing [llength $unloaded]"
puts $out "input ports that drive nothing: $unused_inputs"
puts $out "\nworst setup and hold slack of paths ending in each level, and of those crossing a partition's edge, scan chains included or not (ps)"
dict for {level slacks} $slack_by_level {
    puts $out [format "%-16s %10s %10s" $level {*}$slacks]
}
dict for {level paths} $path_by_level {
    puts $out "\n$level setup: [lindex $paths 0]\n$level hold: [lindex $paths 1]"
}
puts $out "\nnets without parasitics, by driver: $unannotated"
puts $out "drivers of nothing: $unloaded\n"
close $out
report_checks -path_delay max -group_path_count 10 -format summary -digits 2 >> $report
report_checks -path_delay min -group_path_count 10 -format summary -digits 2 >> $report
report_checks -path_delay max -through $boundary -group_path_count 10 -format summary -digits 2 >> $report
report_checks -path_delay min -through $boundary -group_path_count 10 -format summary -digits 2 >> $report
report_checks -path_delay max -through $data_boundary -group_path_count 10 -format summary -digits 2 >> $report
report_checks -path_delay min -through $data_boundary -group_path_count 10 -format summary -digits 2 >> $report
foreach side {max min} {
    report_checks -path_delay $side -digits 2 -fields {cap slew fanout} -format full_clock_expanded >> $report
    report_checks -path_delay $side -through $data_boundary -digits 2 -fields {cap slew fanout} -format full_clock_expanded >> $report
}

# one line of the summary
set row [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns {*}[dict get $slack_by_level top] \
    {*}[dict get $slack_by_level boundary] {*}[dict get $slack_by_level data_boundary] [llength $unannotated] [expr {[llength $failures] ? "FAIL" : "PASS"}]]
set out [open $::env(FLAT_REPORTS)/${mode}_$corner.tsv w]
puts $out [join $row \t]
close $out

puts "flat-timing: $mode $corner setup $setup_wns ps (tns $setup_tns), hold $hold_wns ps (tns $hold_tns), report $report"
if {[llength $failures]} {
    exit 1
}
puts "flat-timing: PASS $mode $corner"
