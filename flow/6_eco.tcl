source flow/common.tcl
source flow/$::env(DESIGN)/views.tcl

read_db $::env(RESULTS)/6_route.odb
set_level_rc
set ::clock_tree_built 1
read_constraints $::env(SDC)
kit_dont_use {L}
set_routing_layers -signal $signal_layers -clock $clock_layers

# extracted timing
# The kit has one set of extraction rules, so the SPEF is read for each corner.
file mkdir $::env(RESULTS)/objects
set spef $::env(RESULTS)/objects/6_eco_routed.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
report_corner_timing $::env(REPORTS)/6_eco_routed.rpt

# repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_design
kit_dont_use {L SL}
repair_timing -setup -repair_tns 100
kit_dont_use {L}
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]

# hold endpoints the repair left
# The repair leaves a few hold misses (RSZ-0064) where an input net also feeds paths with little
# setup slack, such as the fill pins into the ready registers. Each such pin gets delay cells of
# its own while its setup slack allows.
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set mended 0
foreach name $endpoints {
  set pin [get_pins $name]
  set count 0
  while {[get_property $pin slack_min] < 5 && [get_property $pin slack_max] > 60 && $count < 8} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -buffer_name hold_mend_$mended \
      -net_name hold_mend_net_$mended
    incr mended
    incr count
  }
}
puts "eco: $mended delay cells on [llength $endpoints] hold endpoints"
kit_dont_use {L}
detailed_placement
check_placement -verbose

# changed nets
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
puts "eco: [dict size $touched] nets changed"
global_route -end_incremental

# detailed route
# With the unchanged nets' wires kept, the router's first pass on the tile counted 1.4 million
# violations at 80%, where a first pass from no wires ends near 20,000 (runs tile-eco-1 and
# tile-route-3). Every signal wire is therefore taken off, and the nets are routed again from
# their guides.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set drc_report $::env(REPORTS)/6_eco_drc.rpt
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report r]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}

# Every threshold flavour in a row needs fillers of its own flavour (DPL-0050 otherwise).
set fill_cells {}
foreach flavour {L R SL} {
  foreach name {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

set report [open $::env(REPORTS)/6_eco.rpt w]
puts $report "eco nets changed [dict size $touched]"
puts $report "detailed route violations $violations"
close $report
write_db $::env(RESULTS)/6_eco.odb
if {$violations > 0} {
  utl::warn FLW 71 "the ECO route left $violations violations, see $drc_report"
}
