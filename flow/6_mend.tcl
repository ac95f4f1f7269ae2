source flow/common.tcl
source flow/$::env(DESIGN)/views.tcl
source flow/eco.tcl

read_db $::env(RESULTS)/6_eco.odb
file mkdir $::env(RESULTS)/objects

# extracted timing of the ECO, annotated before the constraints are read as in the ECO
extract_copy mend_routed
eco_timing_setup
report_corner_timing $::env(REPORTS)/6_mend_routed.rpt
unset_case_analysis [get_ports scan_en]
set violators [slew_violators]
puts "mend: [dict size $violators] pins over the slew limit on the ECO's extracted wires"

# slew mend
remove_fillers
set before [placement_snapshot]
set connections [connection_snapshot]
global_route -start_incremental
mend_routed_slew $violators
set_case_analysis [expr {$::sdc_mode eq "shift"}] [get_ports scan_en]
set mirror_list $::env(RESULTS)/objects/6_mend_mirror.txt
set mirrored_nets [mirror_cells $mirror_list]
set moved [legalize $before]
global_route -end_incremental
set nets [dict merge [changed_nets $before $connections] $spaced_nets $mirrored_nets]
puts "mend: [dict size $nets] nets changed, legalization moved $moved instances"
set drc_report $::env(REPORTS)/6_mend_drc.rpt
set violations 0
if {[dict size $nets] > 0} {
  set violations [route_changes $nets $drc_report]
} else {
  file copy -force $::env(REPORTS)/6_eco_drc.rpt $drc_report
}

# hold after the mend
# A port net that loses its neighbours is faster, and the top's ahb_hwdata[3] lost 20 fF and left
# four staging registers up to 10.0 ps under their hold at FF (run top-mend-1). Hold endpoints
# under zero on the mend's extracted wires get delay cells and are routed once more.
extract_copy mend_slew
set hold_left [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]]
puts "mend: $hold_left hold endpoints under zero after the slew mend"
set hold_nets [dict create]
set hold_moved 0
if {$hold_left > 0} {
  set before [placement_snapshot]
  set connections [connection_snapshot]
  global_route -start_incremental
  unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
  mend_hold
  kit_dont_use {L}
  set hold_moved [legalize $before]
  global_route -end_incremental
  set hold_nets [changed_nets $before $connections]
  puts "mend: hold round changed [dict size $hold_nets] nets, legalization moved $hold_moved instances"
  set violations [route_changes $hold_nets $drc_report]
}

place_fillers
check_placement -verbose
write_db $::env(RESULTS)/objects/6_mend_unchecked.odb
check_supply_pins
write_db $::env(RESULTS)/6_mend.odb

# extracted timing and slew after the mend
extract_copy mend_final $::env(RESULTS)/6_mend.odb
report_corner_timing $::env(REPORTS)/6_mend_final.rpt
unset_case_analysis [get_ports scan_en]
set slew_left [slew_violators]
set_case_analysis [expr {$::sdc_mode eq "shift"}] [get_ports scan_en]
set hold_left [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]]

set report [open $::env(REPORTS)/6_mend.rpt w]
puts $report "slew pins before [dict size $violators]"
puts $report "nets changed [dict size $nets] moved $moved"
puts $report "hold round nets changed [dict size $hold_nets] moved $hold_moved"
puts $report "detailed route violations $violations"
puts $report "slew pins after [dict size $slew_left]"
dict for {name limit} $slew_left {
  puts $report "slew pin $name"
}
puts $report "hold endpoints under zero $hold_left"
close $report

if {$violations > 0} {
  utl::warn FLW 72 "the mend's route left $violations violations, see $drc_report"
}
