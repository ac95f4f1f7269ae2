source flow/common.tcl
source flow/$::env(DESIGN)/views.tcl

set design $::env(DESIGN)
read_db $::env(ABSTRACT_SOURCE)
set_level_rc

# a source with a clock tree, whose clock port drives buffers only, is timed with propagated
# clocks, so that the views carry the tile's own insertion delay
set ::clock_tree_built 1
foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
  if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 0
  }
}

# the constraints are read with set_driving_cell left out, because write_timing_model counts an
# input's driving cell into every arc of that port, the clock's included
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $::env(SDC)

# parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $::env(RESULTS)/objects/8_abstract_$::env(CORNERS).spef
  file mkdir [file dirname $spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# timing view
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
  $::env(RESULTS)/${design}_$corner.lib

# abstract
# the obstructions cover the whole outline on every routing layer up to the highest one that holds
# any of the level's shapes. the writer's own obstructions follow the placed cells and wires, and
# each ECO of the tile changed the abstract that the top had been built with (run signoff-top-6)
if {$corner eq "ss"} {
  set lef $::env(RESULTS)/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef r]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  set end [string first "\nEND $design" $text]
  if {$start < 0 || $end < 0} {
    utl::error FLW 85 "$lef has no obstructions section"
  }
  set die [[ord::get_db_block] getDieArea]
  set outline [format "%g %g %g %g" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set top_layer 0
  foreach {- name} [regexp -all -inline {LAYER (\S+) ;} [string range $text $start $end]] {
    set top_layer [expr {max($top_layer, [[[ord::get_db_tech] findLayer $name] getRoutingLevel])}]
  }
  set obstructions "\n  OBS\n"
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $top_layer} {
      append obstructions "    LAYER [$layer getName] ;\n      RECT $outline ;\n"
    }
  }
  append obstructions "  END"
  set file [open $lef w]
  puts -nonewline $file [string replace $text $start [expr {$end - 1}] $obstructions]
  close $file
}

# clock report
# the routed tile's views serve the top's ECO, which matches the top's flops to the insertion in
# this report. the constraints' own driving cell is restored for it, as in the finish stage
if {[info exists ::env(CLOCK_REPORT)]} {
  rename set_driving_cell {}
  rename kept_set_driving_cell set_driving_cell
  set clock_report $::env(CLOCK_REPORT)
  file delete $clock_report
  source flow/$design/clock_report.tcl
}
