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

# slew and setup mend
remove_fillers
set before [placement_snapshot]
set connections [connection_snapshot]
global_route -start_incremental
mend_routed_slew $violators
set_case_analysis [expr {$::sdc_mode eq "shift"}] [get_ports scan_en]

# the ECO's setup repair cannot buffer a net whose global route it cannot walk (RSZ-0074). the
# top's net from apply_halt to the edge port's clock gates kept 135 um of M4 behind one buffer and
# left -22.3 ps at SS (run rebuild-1). on each setup path under zero, the net with the largest
# wire delay gets a buffer halfway to that load, which takes every load nearer to it than to the
# driver
set wires [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  set longest 0
  set wire ""
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "input" &&
        [get_property [lindex $previous 0] direction] eq "output" && $arrival - [lindex $previous 1] > $longest} {
      set longest [expr {$arrival - [lindex $previous 1]}]
      set wire [list [get_full_name [lindex $previous 0]] [get_full_name $pin] $longest]
    }
    set previous [list $pin $arrival]
  }
  if {$wire ne ""} {
    set net [[sta_pin [lindex $wire 0]] net]
    if {![dict exists $wires [get_full_name $net]]} {
      dict set wires [get_full_name $net] $wire
    }
  }
}
set setup_buffers 0
dict for {name wire} $wires {
  lassign $wire driver_name load_name longest
  set driver [sta::sta_to_db_pin [sta_pin $driver_name]]
  set load [sta::sta_to_db_pin [sta_pin $load_name]]
  if {$driver eq "NULL" || $load eq "NULL"} continue
  set net [$driver getNet]
  lassign [pin_centre $driver] driver_x driver_y
  lassign [pin_centre $load] load_x load_y
  set x [expr {($driver_x + $load_x) / 2}]
  set y [expr {($driver_y + $load_y) / 2}]
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_centre $iterm] pin_x pin_y
    if {abs($pin_x - $x) + abs($pin_y - $y) < abs($pin_x - $driver_x) + abs($pin_y - $driver_y)} {
      lappend pins [sta_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name setup_mend_$setup_buffers -net_name setup_mend_net_$setup_buffers
  puts "mend: $driver_name to $load_name, wire $longest, buffer for [llength $pins] loads"
  incr setup_buffers
}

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
