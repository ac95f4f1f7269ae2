source flow/emu/setup.tcl

read_db build/emu/3_pdn.odb
set_top_rc
read_constraints constraints/emu.func.sdc
kit_dont_use {L}
set_routing_layers -signal M2-M7 -clock M4-M7

file mkdir build/emu/reports

# port buffers
# the case on scan_en is lifted for port buffering and repair only. the func constraints hold it
# at 0, which hides its 12,700 loads from both
remove_buffers
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set_case_analysis 0 [get_ports scan_en]

# global placement
# timing-driven alone, because the placer's own congestion estimate counts every tile as
# overflowed and only loops. a trial global route of the placed top had no overflow
global_placement -timing_driven -density 0.6
estimate_parasitics -placement
report_corner_timing build/emu/reports/4_1_global_place.rpt

# electrical repair and legalization
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

# setup repair
# SLVT is allowed here for the first time. hold waits for the clock tree, because the tiles' clock
# pins and the top's registers are still ideal
estimate_parasitics -placement
kit_dont_use {L SL}
repair_timing -setup -repair_tns 100
kit_dont_use {L}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# timing reports
report_corner_timing build/emu/reports/4_place.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  > build/emu/reports/4_place_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack > build/emu/reports/4_place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/emu/reports/4_place_electrical.rpt

# area by region
# the strips end where the tile row blockages begin, and everything between them is spine
set block [ord::get_db_block]
set blockage_edges {}
foreach blockage [$block getBlockages] {
  lappend blockage_edges [[$blockage getBBox] xMin] [[$blockage getBBox] xMax]
}
set spine_west [ord::dbu_to_microns [tcl::mathfunc::min {*}$blockage_edges]]
set spine_east [ord::dbu_to_microns [tcl::mathfunc::max {*}$blockage_edges]]

proc region_of {x} {
  global spine_west spine_east
  if {$x < $spine_west} { return west_strip }
  if {$x >= $spine_east} { return east_strip }
  return spine
}

foreach region {west_strip spine east_strip} {
  set row_area($region) 0.0
  set cell_area($region) 0.0
  set cells($region) 0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [ord::dbu_to_microns [$box dy]]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set row_area(west_strip) [expr {$row_area(west_strip) + $height * max(0, min($right, $spine_west) - $left)}]
  set row_area(spine) [expr {$row_area(spine) + $height * max(0, min($right, $spine_east) - max($left, $spine_west))}]
  set row_area(east_strip) [expr {$row_area(east_strip) + $height * max(0, $right - max($left, $spine_east))}]
}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set region [region_of [ord::dbu_to_microns [lindex [$inst getLocation] 0]]]
  set cell_area($region) [expr {$cell_area($region) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells($region)
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set lines {}
foreach region {west_strip spine east_strip} {
  lappend lines [format "%-10s %6d cells %8.1f um2 of %8.1f um2 rows, %.1f%%" $region $cells($region) \
                   $cell_area($region) $row_area($region) [expr {100 * $cell_area($region) / $row_area($region)}]]
}
set all_cells [expr {$cells(west_strip) + $cells(spine) + $cells(east_strip)}]
lappend lines [format "slvt %d of %d cells, %.1f%%" $slvt $all_cells [expr {100.0 * $slvt / $all_cells}]]
set report [open build/emu/reports/4_place.rpt a]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_db build/emu/4_place.odb

# picture
# saved from a GUI session of its own, because cells narrower than a pixel are drawn only as
# highlights and highlights need the GUI
exec env QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads 1 flow/emu/place_image.tcl >@ stdout 2>@ stderr
