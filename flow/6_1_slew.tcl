source flow/common.tcl
source flow/$::env(DESIGN)/views.tcl
source flow/eco.tcl

# slew on a first global route
# the global route's wires predict the extracted ones far better than placement does. of the
# tile's 735 input pins over 320 ps once routed and extracted, placement put 414 under 200 ps and
# the global route 550 over 320 ps and 150 more over 280 ps (tile-route-4). the pins over the
# level's share of the kit's limit are listed here, and the route stage mends their nets before
# its own global route. the case on scan_en is lifted, as in the ECO, so that the test enable
# nets are seen
read_db $::env(RESULTS)/5_cts.odb
eco_timing_setup
route_globally $::env(REPORTS)/6_1_1_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing $::env(REPORTS)/6_1_1_groute.rpt

unset_case_analysis [get_ports scan_en]
set_max_transition [expr {$route_slew_share * $kit_slew_limit}] [current_design]
set violators [slew_violators]
file mkdir $::env(RESULTS)/objects
set file [open $::env(RESULTS)/objects/6_1_slew.txt w]
dict for {pin limit} $violators {
  puts $file "$pin $limit"
}
close $file
puts "slew: [dict size $violators] pins over [expr {$route_slew_share * $kit_slew_limit}] ps on the global route"
