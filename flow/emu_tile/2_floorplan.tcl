source flow/common.tcl
source flow/emu_tile/settings.tcl

read_kit_lefs
read_kit_liberty
read_verilog $::env(TILE_NETLIST)
link_design emu_tile

proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lassign [size_of $inst] width height
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}

# synthesized area
# the core is sized for the synthesized cells and the SRAMs together, so the scan flops' extra
# area comes on top of the starting utilization
set block [ord::get_db_block]
set synth_area [cell_area]
odb::dbDoubleProperty_create $block synth_cell_area $synth_area

source $::env(SCAN_SWAP)
set scan_area [cell_area]

read_constraints $::env(TILE_SDC)
check_unconstrained

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# macro columns, north to south
# the weight SRAM is read in every array cycle, so it takes the middle of the west column, nearest
# the array
set west_column [list [macro_by_name *u_feature_0_high*u_macro] [macro_by_name *u_weight*u_macro] \
                   [macro_by_name *u_feature_0_low*u_macro]]
set east_column [list [macro_by_name *u_feature_1_high*u_macro] [macro_by_name *u_feature_1_low*u_macro]]

set macro_area 0.0
foreach inst [concat $west_column $east_column] {
  lassign [size_of $inst] width height
  set macro_area [expr {$macro_area + $width * $height}]
}

set column_width 0.0
set column_height [expr {-$macro_gap}]
foreach inst $west_column {
  lassign [size_of $inst] width height
  set column_width [expr {max($column_width, $width)}]
  set column_height [expr {$column_height + $height + $macro_gap}]
}

# core and die
# the outline was frozen at RTL freeze, when the core held the synthesized cells and the SRAMs at
# the starting utilization. it stays fixed, so an RTL change moves the utilization and not the
# outline that the top is planned against
set site_width 0.054
set row_height 0.27
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {$core_height < $column_height + 2 * $row_height} {
  utl::error FLW 61 "the macro columns need [expr {$column_height + 2 * $row_height}] um of core height"
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_kit_tracks

# macros
# the fakeram pins all lie on the macro's own west edge, on M4. the west column is mirrored so that
# they face the centre, and every macro sits on a multiple of the M4 pitch so that they land on
# tracks. both columns hang from the core's north edge, which leaves the south corners beside the
# pins to logic
set macro_pitch 0.048
set y $core_top
foreach inst $west_column {
  lassign [size_of $inst] width height
  set y [snap_down [expr {$y - $height}] $macro_pitch]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
  set y [expr {$y - $macro_gap}]
}
set y $core_top
foreach inst $east_column {
  lassign [size_of $inst] width height
  set y [snap_down [expr {$y - $height}] $macro_pitch]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] -orientation R0 -exact
  set y [expr {$y - $macro_gap}]
}

# keep-outs
foreach inst [concat $west_column $east_column] {
  set box [$inst getBBox]
  set left [expr {max($core_left, [ord::dbu_to_microns [$box xMin]] - $macro_keepout)}]
  set bottom [expr {max($core_bottom, [ord::dbu_to_microns [$box yMin]] - $macro_keepout)}]
  set right [expr {min($core_right, [ord::dbu_to_microns [$box xMax]] + $macro_keepout)}]
  set top [expr {min($core_top, [ord::dbu_to_microns [$box yMax]] + $macro_keepout)}]
  create_blockage -region [list $left $bottom $right $top]
  $inst setPlacementStatus FIRM
}

# rows and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_keepout \
  -halo_width_y $macro_keepout

# pins
proc bits {args} {
  set pins {}
  foreach name $args {
    set bus {}
    foreach port [get_ports -quiet $name] {
      set port_name [get_full_name $port]
      set index [expr {[regexp {\[(\d+)\]$} $port_name -> bit] ? $bit : 0}]
      lappend bus [list $index $port_name]
    }
    if {[llength $bus] == 0} {
      utl::error FLW 10 "no port $name"
    }
    foreach entry [lsort -integer -index 0 $bus] {
      lappend pins [lindex $entry 1]
    }
  }
  return $pins
}

# pins alternate between the two layers at an even step, so that each layer holds a pin every
# second step and the section keeps its order from west to east
proc place_pin_section {pins left right} {
  global pin_layers
  set step [expr {($right - $left) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set x [expr {$left + ($index + 0.5) * $step}]
    place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
    incr index
  }
}

set scan_pins [bits scan_en scan_in scan_out]
set edge_pins [bits edge_valid edge_first edge_tag edge_dst edge_src edge_rbf edge_close \
                 edge_credit edge_read edge_read_tag]
set fill_pins [bits fill_valid fill_weight fill_buffer fill_addr fill_data]
set config_pins [bits cfg_scale cfg_shift cfg_bypass]
set result_pins [bits result_valid result_data result_saturated result_credit]

set pins_left [expr {$core_left + $column_width + $macro_keepout}]
set pins_right [expr {$core_right - $column_width - $macro_keepout}]
set clock_x [expr {$die_width / 2}]
set clock_clearance 0.5

suppress_message PPL 70
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_pin_section [concat $scan_pins $edge_pins $fill_pins $config_pins] $pins_left [expr {$clock_x - $clock_clearance}]
place_pin_section [concat [bits rst_n] $result_pins] [expr {$clock_x + $clock_clearance}] $pins_right

# report
set report [open $::env(REPORTS)/2_floorplan.rpt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "core %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "cells %.1f um2 synthesized, %.1f um2 with scan flops" $synth_area $scan_area]
puts $report [format "macros %.1f um2" $macro_area]
foreach {name area} [list synthesized $synth_area "with scan" $scan_area] {
  puts $report [format "utilization %s %.1f%% of the core with the macros" $name \
                  [expr {100 * ($area + $macro_area) / ($core_width * $core_height)}]]
}
foreach inst [concat $west_column $east_column] {
  set box [$inst getBBox]
  puts $report [format "%-28s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
                  [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                  [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $report

write_db $::env(RESULTS)/2_floorplan.odb
