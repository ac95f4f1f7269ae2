source flow/common.tcl
source flow/$::env(DESIGN)/views.tcl
source flow/eco.tcl

read_db $::env(RESULTS)/6_eco_repair.odb

# setup repair on the repair round's global routes
# the repair can stop with RSZ-0074 on a net whose global route, read back from the routed
# database, it cannot walk to every pin (the top's net11428 behind buffer place11428, run
# rebuild-1). holding the net with dont_touch or routing it again did not help, and a repair
# without buffer removal passes it, so the repair runs again that way
proc repair_setup_routed {} {
  utl::teeStringBegin
  set failed [catch {repair_timing -setup -repair_tns 100} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {RSZ-0074\] .* and net '([^']+)'} $log -> name]} {
      error $message
    }
    puts "eco: the setup repair stopped at net $name and runs again without buffer removal"
    repair_timing -setup -repair_tns 100 -skip_buffer_removal
  }
}

if {![info exists eco_slew_mend]} {
  set eco_slew_mend location
}

# extracted timing after the repair round, annotated before the constraints are read as in the
# repair stage
extract_copy repaired $::env(RESULTS)/6_eco_repair.odb
eco_timing_setup
report_corner_timing $::env(REPORTS)/6_eco_repaired.rpt

# closing round
# the repair round's changes are timed on their extracted wires. setup and hold endpoints under
# zero and nets over the slew limit are repaired once more and routed. setup paths that the repair
# closed on wire load models for its changed nets stay open on their wires (-19.7 ps at SS at the
# top, run top-eco-3), and the top's AHB inputs and port nets kept hold and slew misses after their
# route (run top-eco-4)
set setup_left [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1]]
set hold_left [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]]
unset_case_analysis [get_ports scan_en]
set slew_violators [slew_violators]
set_case_analysis 0 [get_ports scan_en]
set slew_left [dict size $slew_violators]
puts "eco: after the repair round $setup_left setup and $hold_left hold endpoints under zero and $slew_left pins over the slew limit"
set drc_report $::env(REPORTS)/6_eco_drc.rpt
set closing_nets [dict create]
set closing_moved 0
if {$setup_left > 0 || $hold_left > 0 || ($slew_left > 0 && $eco_slew_mend ne "off")} {
  remove_fillers
  set before [placement_snapshot]
  set connections [connection_snapshot]
  global_route -start_incremental
  if {$setup_left > 0} {
    kit_dont_use {L SL}
    repair_setup_routed
    kit_dont_use {L}
  }
  # the nets left over the limit are mended as in the mend stage, which then has nothing left to
  # route. the tile's driver mode left 18 pins here, which cost the mend stage a route (release-1)
  if {$eco_slew_mend ne "off" && $slew_left > 0} {
    unset_case_analysis [get_ports scan_en]
    mend_routed_slew $slew_violators
    set_case_analysis 0 [get_ports scan_en]
  }
  unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
  mend_hold
  kit_dont_use {L}
  set mirror_list $::env(RESULTS)/objects/6_eco_mirror.txt
  set mirrored_nets [mirror_cells $mirror_list]
  set closing_moved [legalize $before]
  global_route -end_incremental
  set closing_nets [dict merge [changed_nets $before $connections] $spaced_nets $mirrored_nets]
  puts "eco: closing round changed [dict size $closing_nets] nets, legalization moved $closing_moved instances"
  set violations [route_changes $closing_nets $drc_report]
} else {
  file copy -force $::env(REPORTS)/6_eco_repair_drc.rpt $drc_report
  set violations [drc_count $drc_report]
}

place_fillers
check_placement -verbose
write_db $::env(RESULTS)/objects/6_eco_unchecked.odb
check_supply_pins

set file [open $::env(REPORTS)/6_eco_repair.rpt r]
set repair_line [string trim [read $file]]
close $file
set report [open $::env(REPORTS)/6_eco.rpt w]
puts $report "detailed route violations $violations"
puts $report $repair_line
puts $report "closing round nets changed [dict size $closing_nets] moved $closing_moved violations $violations"
close $report
write_db $::env(RESULTS)/6_eco.odb

extract_copy final $::env(RESULTS)/6_eco.odb
report_corner_timing $::env(REPORTS)/6_eco_final.rpt

if {$violations > 0} {
  utl::warn FLW 71 "the ECO route left $violations violations, see $drc_report"
}
