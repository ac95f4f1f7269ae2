source flow/common.tcl
source flow/$::env(DESIGN)/views.tcl
source flow/eco.tcl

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

  global_connect
  check_supply_pins
  estimate_parasitics -global_routing
  report_corner_timing $::env(REPORTS)/6_1_1_groute.rpt

  # slew repair on the global route
  # the global route's wires predict the extracted ones far better than placement does. of the
  # tile's 735 input pins over 320 ps once routed and extracted, placement put 414 under 200 ps and
  # the global route 550 over 320 ps and 150 more over 280 ps (tile-route-4). the nets over 80% of
  # the kit's limit are therefore found on these wires and mended before the detailed route, so
  # that the ECO after it has little to route again. the case on scan_en is lifted, as in the ECO,
  # so that the test enable nets are seen.
  # the edits themselves are made on placement estimates. on global-route parasitics each inserted
  # buffer routed its nets again at once, over a minute a buffer on the tile, so the changed nets
  # are routed together at the end instead. setup and hold are left to the ECO on extracted wires
  set slew_limit 320
  unset_case_analysis [get_ports scan_en]
  set_max_transition [expr {0.8 * $slew_limit}] [current_design]
  set violators [slew_violators]
  set_max_transition $slew_limit [current_design]
  estimate_parasitics -placement
  set before [placement_snapshot]
  global_route -start_incremental
  detailed_placement
  mend_slew split $violators
  set_case_analysis 0 [get_ports scan_en]
  set moved [legalize $before]
  global_route -end_incremental
  puts "route: [dict size $violators] pins over [expr {0.8 * $slew_limit}] ps, [dict size $spaced_nets] port nets spaced, legalization moved $moved instances"

  # a port net over the limit keeps its free track as a hard rule, because the router kept two of
  # the top's AHB nets side by side under the soft rule (run top-eco-5)
  if {[dict size $spaced_nets] > 0} {
    [port_spacing_rule] setHardSpacing 1
  }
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
