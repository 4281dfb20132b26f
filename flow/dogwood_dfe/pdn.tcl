add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set bump_pitch $::env(BUMP_PITCH)
# M9 under each bump column: four straps of 2 um, the rule deck's widest, on a 4.4 um pitch across the
# 16 um pad, VDD columns at 10 um from the west edge and every 100 um, VSS halfway between; the grid
# builder dropped every second strap at a 3 or 3.2 um pitch
set m9_width 2.0
set m9_straps 4
set m9_pitch 4.4

# two M7 pairs every seventh of the column pitch, side by side over the middle of each partition,
# because sign-off feeds a partition's current into the middle of each of its M6 pins; the straps
# keep 0.544 um, the widest that the layer's width table allows
set partition_x {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "butterfly_partition" } {
    lappend partition_x [expr {double([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 / $dbu}]
  }
}
set partition_x [lsort -real -unique $partition_x]
if { [llength $partition_x] != 4 } {
  utl::error FLW 951 "partitions stand in [llength $partition_x] columns, not 4"
}
set m7_width 0.544
set m7_pitch [expr {round(([lindex $partition_x 1] - [lindex $partition_x 0]) / 7 * 1000) / 1000.0}]
set m7_offset [expr {fmod([lindex $partition_x 0] - $core_left - $m7_width, $m7_pitch)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch \
  -offset [expr {$m7_offset - 4 * $m7_width}]
# M8 carries the current from the bump columns east and west, so its straps take the layer's widest
# width, 2 um, at the 1 um spacing that the rules ask of wires that wide
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
for {set strap 0} {$strap < $m9_straps} {incr strap} {
  set strap_offset [expr {10 - $core_left + ($strap - ($m9_straps - 1) / 2.0) * $m9_pitch}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr {2 * $bump_pitch}] -nets VDD -offset $strap_offset
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr {2 * $bump_pitch}] -nets VSS \
    -offset [expr {$strap_offset + $bump_pitch}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cut pitches keep the vias at the spacing of the rule deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions, reached from the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells butterfly_partition \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
