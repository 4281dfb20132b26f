set mode $::env(HANDOFF_MODE)
set corner $::env(CORNERS)
set out $::env(HANDOFF_OUT)

proc stop {text} {
    puts "handoff-sdc: FAIL $::mode $::corner: $text"
    exit 1
}

# final database of one corner, with the flow's extraction
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# the project's constraints of the mode with the tree built, or the plain file written from them
set ::clock_tree_built 1
set sdc_mode $mode
set reader [expr {$::env(HANDOFF_ROLE) eq "reference" ? "source" : "read_sdc"}]
if {[catch { $reader $::env(HANDOFF_CONSTRAINTS) } result]} {
    stop "constraints: $result"
}
file mkdir [file dirname $out]

# worst slack at every port, the clock ports aside
set table [open $out.slack.tsv w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $table [join [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $table

if {$::env(HANDOFF_ROLE) ne "reference"} {
    exit 0
}

# the constraints as the timer holds them, with each reference pin's clock arrival beside them
write_sdc -digits 4 $out.raw.sdc
set source [open $out.raw.sdc]
set text [read $source]
close $source
set pins {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set pins $pin $clock
}
if {![dict size $pins]} {
    stop "no port budget has a reference pin, so the clock tree was not seen"
}

# rise of the clock at the pin, early and late, as report_arrival prints them: '(clock ^) r early:late'
set table [open $out.reference.tsv w]
dict for {pin clock} $pins {
    with_output_to_variable arrival { report_arrival -digits 4 [get_pins $pin] }
    set head "($clock ^) r "
    set at [string first $head $arrival]
    if {$at < 0 || [scan [string range $arrival [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        stop "no rising arrival of $clock at $pin in '$arrival'"
    }
    puts $table [join [list $clock $pin $early $late] \t]
}
close $table
