source flow/common.tcl
source flow/$::env(DESIGN)/views.tcl
source flow/eco.tcl

read_db $::env(RESULTS)/6_route.odb
file mkdir $::env(RESULTS)/objects

# hardened blocks
# the database holds the abstract that the level was floorplanned with. each block's instances
# take the abstract written last instead, and the router clears whatever its obstructions now
# cover. a library name comes from its file's name, so the file is read under a name of its own
foreach lef $block_lefs {
  set name [file rootname [file tail $lef]]
  set copy $::env(RESULTS)/objects/${name}_abstract.lef
  file copy -force $lef $copy
  set old_master [[ord::get_db] findMaster $name]
  read_lef -library $copy
  set new_master [[[ord::get_db] findLib ${name}_abstract] findMaster $name]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $old_master} {
      $inst swapMaster $new_master
      incr swapped
    }
  }
  if {[llength [[$old_master getLib] getMasters]] != 1} {
    utl::error FLW 86 "the library of $name holds other cells"
  }
  odb::dbLib_destroy [$old_master getLib]
  puts "eco: $swapped instances of $name take the abstract $lef"
}

# extracted timing before repair
# the wires are annotated before the constraints are read, so that each port budget counts from
# the register nearest the extracted mean clock arrival, as in the sign-off (see the finish stage)
extract_copy routed
eco_timing_setup
report_corner_timing $::env(REPORTS)/6_eco_routed.rpt

# slew, setup and hold repair
# one incremental global route takes all three repairs and the stage routes once. the hold repair
# follows the setup repair in the same session, where both time the nets they changed by wire load
# models. estimating those nets instead and reading the SPEF again for the rest stops the next
# repair with EST-0104, and a hold repair before the incremental global route stops repair_design
# with RSZ-0074, because the hold cells' nets have no global route (run eco-time-1)
remove_fillers
set before [placement_snapshot]
set connections [connection_snapshot]
global_route -start_incremental

# a level with a clock step of its own takes it here, on the extracted wires before any repair
if {[file exists flow/$::env(DESIGN)/6_eco_clock.tcl]} {
  source flow/$::env(DESIGN)/6_eco_clock.tcl
}

# the scan enable is held by case analysis, which hides its slew from the repair, while the
# sign-off measures it. the case is lifted for the repair, because the tile's gate copies share
# the test enable and left it at 806 ps at SS (run tile-eco-4)
unset_case_analysis [get_ports scan_en]
repair_design
if {![info exists eco_slew_mend]} {
  set eco_slew_mend location
}
if {$eco_slew_mend ne "off"} {
  mend_slew $eco_slew_mend
}
set_case_analysis [expr {$::sdc_mode eq "shift"}] [get_ports scan_en]
kit_dont_use {L SL}
repair_timing -setup -repair_tns 100
kit_dont_use {L}
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
mend_hold
kit_dont_use {L}

# cells at whose pins an earlier attempt's route stopped (DRT-1231) are mirrored in their rows, as
# in the mend stage. the top's first attempt stopped at a merge stage flop's scan enable pin after
# its slew mend had buffered the scan enable nets around it (run top-eco-6)
set mirror_list $::env(RESULTS)/objects/6_eco_repair_mirror.txt
set mirrored_nets [mirror_cells $mirror_list]
set repair_moved [legalize $before]
global_route -end_incremental
set repair_nets [dict merge [changed_nets $before $connections] $spaced_nets $mirrored_nets]
set spaced_nets [dict create]
puts "eco: repair round changed [dict size $repair_nets] nets, legalization moved $repair_moved instances"

# a round that changed nothing keeps the routed wires
if {[dict size $repair_nets] > 0} {
  set violations [route_changes $repair_nets $::env(REPORTS)/6_eco_repair_drc.rpt]
} else {
  file copy -force $::env(REPORTS)/6_route_drc.rpt $::env(REPORTS)/6_eco_repair_drc.rpt
  set violations [drc_count $::env(REPORTS)/6_eco_repair_drc.rpt]
}
write_db $::env(RESULTS)/6_eco_repair.odb

set report [open $::env(REPORTS)/6_eco_repair.rpt w]
puts $report "repair round nets changed [dict size $repair_nets] moved $repair_moved violations $violations"
close $report
