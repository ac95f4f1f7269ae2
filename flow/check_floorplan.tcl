source flow/common.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]

# targets
set target_utilization 0.53
set utilization_tolerance 0.005
set signal_top_layers {emu_tile M6 emu M7}
set supply_top_layers {emu_tile M6 emu M9}
set widest_channel 12.0
set frozen_outlines {emu_tile {142.938 133.920} emu {621.648 310.770}}
set clock_pin_tracks 3
set pin_spacing_tracks 2

if {![dict exists $signal_top_layers $design]} {
  utl::error FLW 30 "no floorplan targets for $design"
}

set failures 0
proc judge {passed item text} {
  global failures
  puts "[expr {$passed ? "pass" : "fail"}] $item: $text"
  if {!$passed} {
    incr failures
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# outline frozen at RTL freeze
set die [$block getDieArea]
lassign [dict get $frozen_outlines $design] frozen_width frozen_height
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
judge [expr {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001}] outline \
  [format "die %.3f x %.3f um, frozen %.3f x %.3f um" $die_width $die_height $frozen_width $frozen_height]

proc area_of {box} {
  expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

proc track_pitch {layer} {
  lindex [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternX 0] 2
}

proc overlaps {box left bottom right top} {
  expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}

proc routing_level {layer} {
  [[ord::get_db_tech] findLayer $layer] getRoutingLevel
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# macros
# a macro pin is on track when its centre lies on a track of its layer, across the layer's direction
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] eq "FIRM"}]
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set track_grid [$block findTrackGrid $layer]
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set on_track [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 in [$track_grid getGridY]}]
    } else {
      set on_track [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 in [$track_grid getGridX]}]
    }
    if {!$on_track} {
      incr off_track
    }
  }
  set overlapping {}
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend overlapping [$other getName]
    }
  }
  judge [expr {$inside && $on_grid && $fixed && $off_track == 0 && [llength $overlapping] == 0}] macro_legal \
    [format "%s at (%.3f, %.3f), inside core %d, on grid %d, fixed %d, pins off track %d, overlaps {%s}" \
       $name [microns [$box xMin]] [microns [$box yMin]] $inside $on_grid $fixed $off_track [join $overlapping]]
}

if {$design eq "emu_tile"} {
  source flow/emu_tile/settings.tcl

  # utilization
  judge [expr {$start_utilization == $target_utilization}] utilization_setting \
    "the outline was frozen at [expr {100 * $start_utilization}]% starting utilization, the target is [expr {100 * $target_utilization}]%"
  set property [odb::dbDoubleProperty_find $block synth_cell_area]
  if {$property eq "NULL"} {
    judge 0 utilization "the database holds no synthesized cell area"
  } else {
    set synth_area [$property getValue]
    set macro_area 0.0
    foreach inst $macros {
      set macro_area [expr {$macro_area + [area_of [$inst getBBox]]}]
    }
    set core_area [area_of $core]
    set utilization [expr {($synth_area + $macro_area) / $core_area}]
    # only a core fuller than the target fails, because with the outline frozen an RTL change moves
    # the utilization
    judge [expr {$utilization <= $target_utilization + $utilization_tolerance}] utilization \
      [format "%.1f%% (synthesized cells %.1f um2 and macros %.1f um2 over %.1f um2 of core)" \
         [expr {100 * $utilization}] $synth_area $macro_area $core_area]
  }

  # SRAM columns
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[string match *u_feature_0_* $name] || [string match *u_weight* $name]} {
      set flush [expr {[$box xMin] == [$core xMin]}]
      judge [expr {[$inst getOrient] eq "MY" && $flush}] macro_orientation \
        "$name is [$inst getOrient] in the west column, flush with the core's west edge $flush"
    } elseif {[string match *u_feature_1_* $name]} {
      set flush [expr {[$box xMax] == [$core xMax]}]
      judge [expr {[$inst getOrient] eq "R0" && $flush}] macro_orientation \
        "$name is [$inst getOrient] in the east column, flush with the core's east edge $flush"
    } else {
      judge 0 macro_orientation "$name belongs to no SRAM column"
    }
  }
  judge [expr {[llength $macros] == 5}] macro_count "[llength $macros] SRAMs, 5 expected"

  # keep-outs
  # a keep-out must hold no row, so that legalization moves out any cell that global placement left
  # over it
  set keepout [ord::microns_to_dbu $macro_keepout]
  foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {max([$core xMin], [$box xMin] - $keepout)}]
    set bottom [expr {max([$core yMin], [$box yMin] - $keepout)}]
    set right [expr {min([$core xMax], [$box xMax] + $keepout)}]
    set top [expr {min([$core yMax], [$box yMax] + $keepout)}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && [$area xMin] <= $left && [$area yMin] <= $bottom &&
          [$area xMax] >= $right && [$area yMax] >= $top} {
        set covered 1
      }
    }
    set rows 0
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $left $bottom $right $top]} {
        incr rows
      }
    }
    set cells 0
    foreach other [$block getInsts] {
      if {![[$other getMaster] isBlock] && [$other isPlaced] && [overlaps [$other getBBox] $left $bottom $right $top]} {
        incr cells
      }
    }
    judge [expr {$covered && $rows == 0}] keepout \
      [format "%s %.2f um all round, blockage %d, rows inside %d, cells over it %d" \
         [$inst getName] $macro_keepout $covered $rows $cells]
  }

  # pins
  set signal_pins 0
  set south_pins 0
  set wrong_direction 0
  set positions [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$box yMin] == [$die yMin]} {
          incr south_pins
        }
        if {[$layer getDirection] ne "VERTICAL"} {
          incr wrong_direction
        }
        dict lappend positions [$layer getName] [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre([$bterm getName]) [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  judge [expr {$south_pins == $signal_pins && $wrong_direction == 0}] pin_side \
    "$south_pins of $signal_pins signal pins on the south edge, $wrong_direction on a horizontal layer"

  set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set m5_pitch [track_pitch M5]
  set clock_offset [expr {abs($centre(core_clk) - $die_centre)}]
  judge [expr {$clock_offset <= $clock_pin_tracks * $m5_pitch}] clock_pin \
    [format "core_clk %.3f um from the edge's centre, at most %d M5 tracks (%.3f um)" \
       [microns $clock_offset] $clock_pin_tracks [microns [expr {$clock_pin_tracks * $m5_pitch}]]]

  dict for {layer xs} $positions {
    set xs [lsort -integer $xs]
    set closest [expr {[$die xMax] - [$die xMin]}]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      set closest [expr {min($closest, [lindex $xs $i] - [lindex $xs [expr {$i - 1}]])}]
    }
    set pitch [track_pitch $layer]
    judge [expr {$closest >= $pin_spacing_tracks * $pitch}] pin_spacing \
      [format "%d pins on %s, closest %.3f um apart, at least %d tracks (%.3f um)" [llength $xs] $layer \
         [microns $closest] $pin_spacing_tracks [microns [expr {$pin_spacing_tracks * $pitch}]]]
  }

  # interface order, west to east
  set previous ""
  foreach group {scan_* edge_* fill_* cfg_* core_clk rst_n result_*} {
    set xs {}
    foreach name [array names centre $group] {
      lappend xs $centre($name)
    }
    if {[llength $xs] == 0} {
      judge 0 pin_order "no pin matches $group"
      continue
    }
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    if {$previous ne ""} {
      judge [expr {$west > $previous_east}] pin_order \
        [format "%s from %.2f to %.2f um, east of %s" $group [microns $west] [microns $east] $previous]
    }
    set previous $group
    set previous_east $east
  }

  set signal_layers_top [lindex [split $signal_layers -] 1]
  set clock_layers_top [lindex [split $clock_layers -] 1]
  judge [expr {$signal_layers_top eq "M6" && [routing_level $clock_layers_top] <= [routing_level M6]}] \
    routing_layers_setting "signals route up to $signal_layers_top and clocks up to $clock_layers_top"
} else {
  # tile rows
  set rows {north {} south {}}
  foreach inst $macros {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
      judge 0 tile_orientation "[$inst getName] has no tile index"
      continue
    }
    set row [expr {$index < 4 ? "north" : "south"}]
    set expected [expr {$index < 4 ? "R0" : "MX"}]
    judge [expr {[$inst getOrient] eq $expected}] tile_orientation \
      "[$inst getName] is [$inst getOrient] in the $row row, $expected expected"
    dict lappend rows $row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
  judge [expr {[llength $macros] == 8}] tile_count "[llength $macros] tiles, 8 expected"
  dict for {row spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set channel [microns [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
      judge [expr {$channel <= $widest_channel}] channel \
        [format "%s row, channel %d is %.2f um wide, at most %.1f" $row $i $channel $widest_channel]
    }
  }
}

# scan
set scan_flops 0
set exempt 0
set plain {}
set tied 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]} $master]} {
    incr scan_flops
    set driver ""
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[[$iterm getInst] getMaster] getName]
        }
      }
    }
    if {[string match TIE* $driver]} {
      incr tied
    }
  } elseif {[regexp {^DFFASRHQN} $master] || [string match *port_open* [$inst getName]]} {
    incr exempt
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
judge [expr {[llength $plain] == 0}] scan_flops \
  "$scan_flops scan flops, $exempt reset-synchronizer or port_open flops, [llength $plain] other flops [lrange $plain 0 4]"
if {$tied == $scan_flops} {
  puts "note scan_chains: the chains are not stitched yet, every one of the $scan_flops SI pins is tied low"
} else {
  puts "note scan_chains: [expr {$scan_flops - $tied}] SI pins are stitched, $tied are tied low"
}

# routing layers
set signal_top [dict get $signal_top_layers $design]
set supply_top [dict get $supply_top_layers $design]
judge [expr {[$block getMaxRoutingLayer] == [routing_level $signal_top]}] routing_layers \
  "the database routes signals up to level [$block getMaxRoutingLayer], $signal_top is level [routing_level $signal_top]"

set above {}
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [routing_level $limit]} {
        dict set above "[$net getName] [$layer getName]" 1
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [routing_level $limit]} {
        dict set above "[$bterm getName] [[$box getTechLayer] getName]" 1
      }
    }
  }
}
judge [expr {[dict size $above] == 0}] layers_above \
  "signals up to $signal_top and supplies up to $supply_top; above them: {[join [lrange [dict keys $above] 0 4] ", "]}"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
