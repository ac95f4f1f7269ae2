source flow/common.tcl
source flow/emu/views.tcl
source flow/eco.tcl

read_db $::env(RESULTS)/6_mend.odb
file mkdir $::env(RESULTS)/objects
set mirror_list $::env(RESULTS)/objects/6_last_eco_mirror.txt

# extracted timing of the mend
extract_copy last_routed $::env(RESULTS)/6_mend.odb
eco_timing_setup
report_corner_timing $::env(REPORTS)/6_last_eco_routed.rpt

remove_fillers
set before [placement_snapshot]
set connections [connection_snapshot]
global_route -start_incremental

# stacks on the followpin rails
# the top's M5 straps stop 3.24 um short of each south tile over its pin span, because pdngen
# gives a mirrored tile's pins the halo's north value. the lowest rails of the spine there have no
# stack for up to 108 um and are fed from the straps beyond. a clock leaf buffer on one of them
# dropped 2.42% of VDD and 2.61% of VSS, against 1.29% for the rest of the top (run
# signoff-top-10). every cell that drives a clock net and has a rail without a stack within two
# strap pitches is moved to the nearest row whose two rails have one, to the nearest sites that no
# other clock cell takes. the clock cells stay where they are while the others are legalized
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]
proc rail_index {y} {
  expr {round(double($y - $::row_origin) / $::row_height)}
}

set stacks [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      dict lappend stacks [rail_index [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {[dict size $stacks] == 0} {
  utl::error FLW 88 "no stack from M2 up on VDD or VSS"
}

set feed_distance [ord::microns_to_dbu 10.8]
proc fed {rail x} {
  if {![dict exists $::stacks $rail]} {
    return 0
  }
  foreach stack_x [dict get $::stacks $rail] {
    if {abs($stack_x - $x) <= $::feed_distance} {
      return 1
    }
  }
  return 0
}

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [rail_index [$box yMin]] [list [$box xMin] [$box xMax] [$row getOrient] [$box yMin]]
}

proc clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc unfed {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  expr {![fed [rail_index [$box yMin]] $x] || ![fed [rail_index [$box yMax]] $x]}
}

# sites that clock cells take, by row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
set movers {}
foreach inst [clock_cells] {
  if {[unfed $inst]} {
    lappend movers $inst
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [rail_index [$box yMin]] [list [$box xMin] [$box xMax]]
}

proc free_site {row_index row_x_min row_x_max x width} {
  set spans [expr {[dict exists $::taken $row_index] ? [dict get $::taken $row_index] : {}}]
  set start [expr {$row_x_min + (($x - $row_x_min) / $::site_width) * $::site_width}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
      if {$candidate < $row_x_min || $candidate + $width > $row_x_max} continue
      set clear 1
      foreach span $spans {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}

set rail_moves 0
foreach inst $movers {
  set box [$inst getBBox]
  set x_min [$box xMin]
  set y_min [$box yMin]
  set width [$box getDX]
  set x [expr {$x_min + $width / 2}]
  set bottom [rail_index $y_min]
  set height [expr {[rail_index [$box yMax]] - $bottom}]
  set target ""
  for {set step 1} {$step <= 40 && $target eq ""} {incr step} {
    foreach row_index [list [expr {$bottom + $step}] [expr {$bottom - $step}]] {
      if {$target ne "" || ![dict exists $rows $row_index]} continue
      if {![fed $row_index $x] || ![fed [expr {$row_index + $height}] $x]} continue
      foreach row [dict get $rows $row_index] {
        lassign $row row_x_min row_x_max orient row_y
        if {$x < $row_x_min || $x > $row_x_max} continue
        set site [free_site $row_index $row_x_min $row_x_max $x_min $width]
        if {$site ne ""} {
          set target [list $orient $site $row_y $row_index]
        }
      }
    }
  }
  if {$target eq ""} {
    utl::error FLW 89 "[$inst getName] has no free site on stacked rails within 40 rows"
  }
  lassign $target orient site row_y row_index
  $inst setOrient $orient
  $inst setLocation $site $row_y
  dict lappend taken $row_index [list $site [expr {$site + $width}]]
  puts [format "last eco: %s moved by %.2f um and %.2f um to stacked rails" [$inst getName] \
          [ord::dbu_to_microns [expr {$site - $x_min}]] [ord::dbu_to_microns [expr {$row_y - $y_min}]]]
  incr rail_moves
}
puts "last eco: $rail_moves clock cells moved off rails without a stack"

# hold margin at the tile outputs
# flat timing through both levels read the paths from the tiles' result registers into the merge
# stages up to 3.4 ps worse at FF than this level does on the tiles' views, and one missed by
# 2.0 ps (run flat-7). every hold path from a tile output pin with less than the margin below
# gets delay cells at its endpoint while the endpoint's setup slack allows
set tile_hold_margin 10
set tile_outputs [get_pins -of_objects [get_cells -filter "ref_name == emu_tile"] -filter "direction == output"]
set margin_endpoints {}
foreach path [find_timing_paths -path_delay min -from $tile_outputs -slack_max $tile_hold_margin \
                -group_path_count 2000 -endpoint_path_count 1] {
  lappend margin_endpoints [get_full_name [get_property $path endpoint]]
}
set margin_cells 0
foreach name $margin_endpoints {
  set pin [get_pins $name]
  set count 0
  while {[get_property $pin slack_min] < $tile_hold_margin && [get_property $pin slack_max] > 60 && $count < 4} {
    unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_L]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name tile_hold_$margin_cells \
      -net_name tile_hold_net_$margin_cells
    incr margin_cells
    incr count
  }
}
kit_dont_use {L}
puts "last eco: $margin_cells delay cells on [llength $margin_endpoints] endpoints under $tile_hold_margin ps from the tiles"

set mirrored_nets [mirror_cells $mirror_list]
set clock_cells [clock_cells]
foreach inst $clock_cells {
  $inst setPlacementStatus LOCKED
}
set moved [legalize $before]
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
set unfed_left 0
foreach inst $clock_cells {
  incr unfed_left [unfed $inst]
}
puts "last eco: $unfed_left clock cells on rails without a stack after legalization"
global_route -end_incremental
set nets [dict merge [changed_nets $before $connections] $mirrored_nets]
puts "last eco: [dict size $nets] nets changed, legalization moved $moved instances"
set drc_report $::env(REPORTS)/6_last_eco_drc.rpt
set violations [route_changes $nets $drc_report]

# slew on the round's extracted wires
# the first run of this round left one net over the slew limit at SS (323.5 ps at place10151/A, 91 um
# from its flop in merge stage 2, run top-last-eco-1). such nets are mended as in the mend stage
# and routed once more
extract_copy last_slew
unset_case_analysis [get_ports scan_en]
set slew_violators [slew_violators]
puts "last eco: [dict size $slew_violators] pins over the slew limit after the route"
set slew_nets [dict create]
if {[dict size $slew_violators] > 0} {
  set before [placement_snapshot]
  set connections [connection_snapshot]
  global_route -start_incremental
  mend_routed_slew $slew_violators
  set clock_cells [clock_cells]
  foreach inst $clock_cells {
    $inst setPlacementStatus LOCKED
  }
  legalize $before
  foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  set slew_nets [dict merge [changed_nets $before $connections] $spaced_nets]
  puts "last eco: slew round changed [dict size $slew_nets] nets"
  set violations [route_changes $slew_nets $drc_report]
}
set_case_analysis [expr {$::sdc_mode eq "shift"}] [get_ports scan_en]

place_fillers
check_placement -verbose
check_supply_pins
write_db $::env(RESULTS)/6_last_eco.odb

# extracted timing and slew after the round
extract_copy last_final $::env(RESULTS)/6_last_eco.odb
report_corner_timing $::env(REPORTS)/6_last_eco_final.rpt
unset_case_analysis [get_ports scan_en]
set slew_left [slew_violators]
set_case_analysis [expr {$::sdc_mode eq "shift"}] [get_ports scan_en]
set hold_left [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]]
set margin_left [llength [find_timing_paths -path_delay min -from $tile_outputs -slack_max $tile_hold_margin \
                            -group_path_count 2000 -endpoint_path_count 1]]

set report [open $::env(REPORTS)/6_last_eco.rpt w]
puts $report "clock cells moved to stacked rails $rail_moves"
puts $report "clock cells on rails without a stack after legalization $unfed_left"
puts $report "delay cells at tile outputs $margin_cells on [llength $margin_endpoints] endpoints"
puts $report "nets changed [dict size $nets] moved $moved"
puts $report "slew pins after the first route [dict size $slew_violators], slew round nets changed [dict size $slew_nets]"
puts $report "detailed route violations $violations"
puts $report "slew pins after [dict size $slew_left]"
puts $report "hold endpoints under zero $hold_left"
puts $report "tile output endpoints under $tile_hold_margin ps $margin_left"
close $report

if {$violations > 0} {
  utl::warn FLW 91 "the last round's route left $violations violations, see $drc_report"
}
