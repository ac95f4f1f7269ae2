source flow/common.tcl
source flow/emu_tile/settings.tcl

read_kit_liberty
read_db $::env(RESULTS)/3_pdn.odb
set_kit_rc
read_constraints $::env(TILE_SDC)
kit_dont_use {L}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# port buffers
# every port is registered, but sign-off still wants a buffer on each port that switches. the case
# on scan_en is lifted for port buffering and repair only, because the func constraints hold it
# at 0, which hides it from both
remove_buffers
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set_case_analysis 0 [get_ports scan_en]

# placement density
# the target is set five points above the cells' share of the rows, because the placer would
# otherwise raise a lower target itself
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set place_density [format %.2f [expr {min(0.9, $cell_area / $row_area + 0.05)}]]
puts "place density $place_density"

# global placement
global_placement -timing_driven -routability_driven -density $place_density
global_connect
check_supply_pins 0
estimate_parasitics -placement
report_corner_timing $::env(REPORTS)/4_1_global_place.rpt
write_db $::env(RESULTS)/4_1_global_place.odb

if {[info exists ::env(GLOBAL_PLACE_ONLY)]} {
  exit
}

# electrical repair and legalization
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

# setup repair
# at the slow corner, with SLVT allowed for the first time. hold waits for the clock tree, because
# ideal clocks show neither the skew nor the SRAM clock arrival
estimate_parasitics -placement
kit_dont_use {L SL}
repair_timing -setup -repair_tns 100
kit_dont_use {L}
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -placement

# reports
report_corner_timing $::env(REPORTS)/4_place.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
  > $::env(REPORTS)/4_place_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 > $::env(REPORTS)/4_place_hold_paths.rpt
report_design_area

# slvt share
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
set slvt_line [format "slvt %d of %d cells, %.1f%%" $slvt $cells $slvt_share]
puts $slvt_line
if {$slvt_share > 28.0} {
  utl::warn FLW 20 "the SLVT share is over the specification's 28%"
}
set report [open $::env(REPORTS)/4_place.rpt a]
puts $report $slvt_line
close $report

write_db $::env(RESULTS)/4_place.odb

# picture
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
