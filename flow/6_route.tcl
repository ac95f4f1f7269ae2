source flow/common.tcl
source flow/$::env(DESIGN)/views.tcl

set global_only [info exists ::env(GLOBAL_ROUTE_ONLY)]
read_db $::env(RESULTS)/[expr {$global_only ? "5_cts.odb" : "6_1_groute.odb"}]
set_level_rc
set ::clock_tree_built 1
read_constraints $::env(SDC)
kit_dont_use {L}
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$global_only} {
  # global route
  # M2 and M3 keep more of their tracks in reserve. with an even reserve the router filled them to
  # half and left M5 and M6 nearly empty, and long nets on those two layers cost the tile up to
  # 230 ps at SS
  set_global_routing_layer_adjustment $signal_layers 0.2
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  # the router stops with GRT-0116 while any edge is over capacity, so a run that ends here has
  # no overflow
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(REPORTS)/6_1_congestion.rpt

  # timing on the global route
  # setup is not repaired on these estimates. every move reroutes its nets, and on the tile
  # repair_timing ran 28 minutes and repair_design over 20 without finishing a first pass. what
  # routing costs is repaired after detailed routing, on extracted parasitics
  global_connect
  check_supply_pins
  estimate_parasitics -global_routing
  report_corner_timing $::env(REPORTS)/6_1_groute.rpt
  report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
    > $::env(REPORTS)/6_1_groute_setup_paths.rpt
  report_checks -path_delay min -scenes ff -group_path_count 20 > $::env(REPORTS)/6_1_groute_hold_paths.rpt
  write_db $::env(RESULTS)/6_1_groute.odb
  exit
}

# clock routing rule
# clock nets keep the double spacing at the default width. double-width clock wires on M4 and M5
# broke the kit's rect-only rule at nearly every joint (3,296 of the 3,371 rect-only markers left
# on the tile after four passes were on clock nets)
set block [ord::get_db_block]
create_ndr -name clock_spacing -width {M1:M9 *1} -spacing {M1:M3 *1 M4:M7 *2 M8:M9 *1}
set clock_rule [$block findNonDefaultRule clock_spacing]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_double"} {
    $net setNonDefaultRule $clock_rule
  }
}

# detailed route
# DROUTE_END_ITER caps the passes to get a layout within a time budget
set drc_report $::env(REPORTS)/6_route_drc.rpt
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1

# the routed database is saved before fill, to avoid losing two hours of routing to a later failure
write_db $::env(RESULTS)/6_route_unfilled.odb

# drc markers
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report r]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}

# antennas
# the kit's technology LEF states no antenna rules, so this check can only come back empty
check_antennas -report_file $::env(REPORTS)/6_route_antennas.rpt

# fill
place_fillers
check_placement -verbose
check_supply_pins

set report [open $::env(REPORTS)/6_route.rpt w]
puts $report "detailed route violations $violations"
close $report
puts "detailed route violations $violations"

write_db $::env(RESULTS)/6_route.odb

if {$violations > 0} {
  utl::warn FLW 70 "detailed routing left $violations violations, see $drc_report"
}
