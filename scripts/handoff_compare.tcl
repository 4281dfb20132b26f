set role $::env(HANDOFF_ROLE)
set corner $::env(CORNERS)
set top $::env(DESIGN_NAME)
set partition $::env(HANDOFF_PARTITION)
set folder $::env(HANDOFF_DIR)

proc stop {text} {
    puts "handoff-compare: FAIL $::role $::corner: $text"
    exit 1
}

# the corner's cells and register files, without the partition's own view
set libraries {}
foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {![string match $partition* [file tail $library]]} {
        lappend libraries $library
    }
}
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF)]
foreach lef $::env(ADDITIONAL_LEFS) {
    if {![string match $partition* [file tail $lef]]} {
        lappend lefs $lef
    }
}
if {$role eq "flat"} {
    lappend lefs {*}$::env(HANDOFF_MACRO_LEFS)
} else {
    lappend lefs $folder/lef/$top.lef
    lappend libraries $folder/lib/${top}_$corner.lib
}
foreach file [concat $lefs $libraries] {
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

if {$role eq "flat"} {
    # both final netlists, each partition instance with the partition's parasitics
    read_verilog $folder/netlist/$top.v
    read_verilog $folder/netlist/$partition.v
    if {[catch { link_design -hier $top } result]} {
        stop "$top does not link: $result"
    }
    read_spef $::env(HANDOFF_TOP_SPEF)
    # the hierarchical link gives each instance a module of its own, named after the partition
    set instances {}
    foreach cell [get_cells -quiet -filter "is_hierarchical == true" *] {
        if {[string match $partition* [get_property $cell ref_name]]} {
            lappend instances [get_full_name $cell]
        }
    }
    if {[llength $instances] != $::env(HANDOFF_PARTITIONS)} {
        stop "[llength $instances] instances of $partition, not $::env(HANDOFF_PARTITIONS)"
    }
    foreach instance $instances {
        read_spef -path $instance $::env(HANDOFF_PARTITION_SPEF)
    }
} else {
    # the timing view alone, in a wrapper with the block's ports
    set source [open $folder/netlist/$top.v]
    set netlist [read $source]
    close $source
    if {![regexp "module $top \\((.*?)\\);(.*?)endmodule" $netlist -> names body]} {
        stop "no module $top in $folder/netlist/$top.v"
    }
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $body]
    set connections [lmap name [split [regsub -all {\s} $names {}] ,] { string cat . $name ( $name ) }]
    set wrapper [file join [file dirname $::env(HANDOFF_OUT)] ${top}_chip.v]
    set target [open $wrapper w]
    puts $target "module ${top}_chip ($names);\n[join $declarations \n]\n  $top block ([join $connections {, }]);\nendmodule"
    close $target
    read_verilog $wrapper
    if {[catch { link_design ${top}_chip } result]} {
        stop "${top}_chip does not link: $result"
    }
}

# the plain constraints of the mode and corner
if {[catch { read_sdc $::env(HANDOFF_SDC) } result]} {
    stop "constraints: $result"
}

# worst slack at every port, the clock ports aside
file mkdir [file dirname $::env(HANDOFF_OUT)]
set table [open $::env(HANDOFF_OUT) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $table [join [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $table
report_checks -path_delay max -group_path_count 5 -format summary -digits 2
report_checks -path_delay min -group_path_count 5 -format summary -digits 2
