source flow/common.tcl
source flow/emu_tile/settings.tcl

read_kit_liberty
read_db $::env(RESULTS)/4_place.odb
set_kit_rc
kit_dont_use {L}
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan chains
# the chains are stitched on the legal placement, so that the order by location is final, and
# before the constraints are read, because every edit to a timed netlist costs an update of the
# timing graph
set scan_chains {
  {scan_in[0] scan_out[0] core_clk}
  {scan_in[1] scan_out[1] core_clk}
}
set scan_report $::env(REPORTS)/scan_chains.txt
source flow/scan_stitch.tcl

read_constraints $::env(TILE_SDC)
detailed_placement
check_placement -verbose

# clock tree
# the tree is built here as a fixed structure rather than by the tree builder, which puts the clock
# gates three levels down and then pads the ungated flops with a chain of delay buffers to meet
# them (runs tile-cts-2, tile-eco-2). every sink sits five cells below the pin: a root, four middle
# buffers, the gate drivers, the clock gates (or a register root in their place for the ungated
# flops and the SRAMs), and a leaf buffer beside each compact group of sinks
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set tree_buffer_master BUFx24_ASAP7_75t_SL
set leaf_buffer BUFx12f_ASAP7_75t_SL
set register_root_master BUFx12f_ASAP7_75t_SL
set leaf_limits {24 30.0}
set gate_limits {96 60.0}
set driver_limits {16 50.0}

proc xy_of {iterm} {
  set box [[$iterm getInst] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_xy {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [xy_of $iterm] point_x point_y
    set x [expr {$x + $point_x}]
    set y [expr {$y + $point_y}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

set tree_index 0
proc tree_buffer {master x y} {
  global tree_index
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_tree_$tree_index]
  set output [odb::dbNet_create $block clknet_tree_$tree_index]
  incr tree_index
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  return $buffer
}

# sinks are split in halves across the longer side of their box until a group is small and compact
proc groups_of {iterms limits} {
  lassign $limits most span
  set xs {}
  set ys {}
  set points {}
  foreach iterm $iterms {
    lassign [xy_of $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend points [list $x $y $iterm]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $most && $width + $height <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted {}
  foreach point [lsort -real -index $axis $points] {
    lappend sorted [lindex $point 2]
  }
  set half [expr {[llength $sorted] / 2}]
  concat [groups_of [lrange $sorted 0 [expr {$half - 1}]] $limits] [groups_of [lrange $sorted $half end] $limits]
}

# one buffer a group, at the group's middle, returning the buffers' inputs
proc level_above {iterms master limits} {
  set inputs {}
  foreach group [groups_of $iterms $limits] {
    lassign [mean_xy $group] x y
    set buffer [tree_buffer $master $x $y]
    set net [[$buffer findITerm Y] getNet]
    foreach iterm $group {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

proc connect_all {iterms net} {
  foreach iterm $iterms {
    $iterm connect $net
  }
}

proc leaves_below {net sinks} {
  global leaf_buffer leaf_limits
  set leaves [level_above $sinks $leaf_buffer $leaf_limits]
  connect_all $leaves $net
  llength $leaves
}

proc gate_master_for {leaves} {
  expr {$leaves <= 2 ? "ICGx2_ASAP7_75t_SL" : ($leaves <= 4 ? "ICGx3_ASAP7_75t_SL" : "ICGx5_ASAP7_75t_SL")}
}

# sinks of the pin
set gates {}
set registers {}
set srams {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend srams $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend registers $iterm
  }
  $iterm disconnect
}

# clock gates
# a gate whose flops spread over much of the tile is cloned, one copy for each compact group of its
# flops, so that no gate drives a long wire. the copies share the enable and the test enable, and
# each gate is sized for the leaves it drives
set gate_inputs {}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set first 1
  foreach group [groups_of $sinks $gate_limits] {
    if {$first} {
      set copy $gate
      set net $gated_net
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$copies]
      incr copies
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$copy getName]_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      $copy setSourceType TIMING
    }
    lassign [mean_xy $group] x y
    $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $copy setPlacementStatus PLACED
    $copy swapMaster [[ord::get_db] findMaster [gate_master_for [leaves_below $net $group]]]
    lappend gate_inputs [$copy findITerm CLK]
  }
}

# register roots
# the ungated flops get a buffer in the clock gates' place. each SRAM gets a register root and a
# leaf buffer of its own beside its clock pin, because the pin alone loads 25 fF
set register_roots 0
foreach group [groups_of $registers $gate_limits] {
  lassign [mean_xy $group] x y
  set root [tree_buffer $register_root_master $x $y]
  leaves_below [[$root findITerm Y] getNet] $group
  incr register_roots
  lappend gate_inputs [$root findITerm A]
}
foreach sram $srams {
  set pin_box [$sram getBBox]
  set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set root [tree_buffer $register_root_master $x $y]
  set leaf [tree_buffer $leaf_buffer $x $y]
  [$leaf findITerm A] connect [[$root findITerm Y] getNet]
  $sram connect [[$leaf findITerm Y] getNet]
  incr register_roots
  lappend gate_inputs [$root findITerm A]
}

# upper levels
set drivers [level_above $gate_inputs $tree_buffer_master $driver_limits]
set quarter [list [expr {int(ceil([llength $drivers] / 4.0))}] 1000.0]
set middles [level_above $drivers $tree_buffer_master $quarter]
lassign [mean_xy $middles] x y
set root [tree_buffer $tree_buffer_master $x $y]
connect_all $middles [[$root findITerm Y] getNet]
[$root findITerm A] connect $clock_net
puts [format "clock tree: %d buffers, %d gate drivers, %d gate copies, %d register roots" $tree_index \
        [llength $drivers] $copies $register_roots]
detailed_placement

# driver balance
# the gate drivers differ in the wire above and below them, so the flops under some are clocked
# well ahead of the rest. such a driver is made one size smaller at a time, which delays all its
# flops alike, until their mean is within balance_tolerance of the latest driver's flops. the same
# done to the clock gates left the spread as it was (51.0 against 52.3 ps at SS after the repair),
# because what is left lies within the gates' own groups
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC)
estimate_parasitics -placement
set balance_tolerance 10.0
set buffer_sizes {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

proc flops_below {inst} {
  set pins {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
    foreach iterm [[[$cell findITerm $output] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend pins [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]
      } else {
        lappend queue $load
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# a cell whose flops end up later than the latest flop before the first change goes back to its
# size and stays there
proc balance_level {name cells} {
  global balance_tolerance buffer_sizes
  set block [ord::get_db_block]
  set flops [dict create]
  foreach cell $cells {
    set pins [flops_below $cell]
    if {[llength $pins] > 0} {
      dict set flops [$cell getName] $pins
    }
  }
  set means [dict create]
  set latest_flop 0.0
  dict for {cell pins} $flops {
    dict set means $cell [mean_arrival $pins]
    set latest_flop [expr {max($latest_flop, [latest_arrival $pins])}]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set kept [dict create]
  for {set pass 0} {$pass < 8} {incr pass} {
    set resized {}
    dict for {cell mean} $means {
      if {$mean >= $target - $balance_tolerance || [dict exists $kept $cell]} continue
      set master [[[$block findInst $cell] getMaster] getName]
      set index [lsearch -exact $buffer_sizes $master]
      if {$index < 0 || $index == [llength $buffer_sizes] - 1} continue
      replace_cell $cell [lindex $buffer_sizes [expr {$index + 1}]]
      lappend resized [list $cell $master]
    }
    if {[llength $resized] == 0} break
    estimate_parasitics -placement
    set reverted 0
    foreach entry $resized {
      lassign $entry cell master
      if {[latest_arrival [dict get $flops $cell]] > $latest_flop} {
        replace_cell $cell $master
        dict set kept $cell 1
        incr reverted
      }
    }
    if {$reverted > 0} {
      estimate_parasitics -placement
    }
    dict for {cell pins} $flops {
      dict set means $cell [mean_arrival $pins]
    }
    puts [format "%s balance pass %d: target %.1f ps, %d made smaller, %d of them back" $name $pass $target \
            [llength $resized] $reverted]
  }
}

set driver_cells {}
foreach input $drivers {
  lappend driver_cells [$input getInst]
}
balance_level driver $driver_cells
detailed_placement

# constraints after the tree
# port budgets count from the mean clock arrival, so the constraints are read again once the tree
# exists and the clocks are propagated. the reference pins they pick are kept for the rest of the
# session, because OpenSTA cannot replace an input delay that has one
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC)
estimate_parasitics -placement
report_corner_timing $::env(REPORTS)/5_1_cts.rpt

# timing repair
kit_dont_use {L SL}
repair_timing -setup -repair_tns 100
kit_dont_use {L}

# hold repair
# in func first and then with scan_en at 1 as in shift, so that the paths from QN to SI are fixed
# whichever mode times them. the HB delay cells are barred by the kit's *xp* rule but give more
# delay for their area than any buffer, so they are freed for this step
set hold_margin 10
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
kit_dont_use {L}
detailed_placement

# setup is repaired once more on the legal placement, because a hold cell that lands at the far
# end of an input wire can cost that input its setup
estimate_parasitics -placement
kit_dont_use {L SL}
repair_timing -setup -repair_tns 100
kit_dont_use {L}
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -placement

# clock routing rule
create_ndr -name clock_double -width {M1:M3 *1 M4:M6 *2 M7:M9 *1} -spacing {M1:M3 *1 M4:M6 *2 M7:M9 *1}
assign_ndr -ndr clock_double -all_clocks

# reports
report_corner_timing $::env(REPORTS)/5_cts.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
  > $::env(REPORTS)/5_cts_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 > $::env(REPORTS)/5_cts_hold_paths.rpt
report_clock_skew -setup
report_clock_skew -hold

set clock_report $::env(REPORTS)/5_cts.rpt
source flow/emu_tile/clock_report.tcl

write_db $::env(RESULTS)/5_cts.odb
