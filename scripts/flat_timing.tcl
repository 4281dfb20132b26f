set check flat-timing
source [file join [file dirname [info script]] flat_design.tcl]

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
