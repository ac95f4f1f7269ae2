# insertion delay
# the late arrival of the rising edge is taken at every flop and SRAM clock pin, one corner at a
# time and without derate, as the flat clock check judges it. the clock pin is driven by the top's
# tap buffer instead of the port driver of the constraints, which alone added about 40 ps. the
# session's timing is not used after this report
set_driving_cell -lib_cell BUFx24_ASAP7_75t_SL -pin Y [get_ports core_clk]
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0
  set_timing_derate -$side -net_delay 1.0
}
sta::worst_slack_scene [lindex [sta::scenes] 0] max

proc late_arrivals {pins} {
  set arrivals [dict create]
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      dict lappend arrivals [lindex [$path tag] 1] [expr {1e12 * [$path arrival]}]
    }
    $paths finish
  }
  return $arrivals
}

set flop_pins {}
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_pins [get_pins [$inst getName]/clk]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend flop_pins [get_pins [$inst getName]/CLK]
  }
}
set lines {}
foreach {group pins} [list flops $flop_pins srams $sram_pins] {
  dict for {corner times} [late_arrivals $pins] {
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "insertion %s %s %d pins min %.1f ps max %.1f ps spread %.1f ps mean %.1f ps" $corner $group \
                     [llength $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] $mean]
  }
}

# cells
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set clock_cells 0
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
  if {[regexp {^(clkbuf|delaybuf|clkload|sram_clock_buffer)} [$inst getName]]} {
    incr clock_cells
  }
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set hold_share [expr {100 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
lappend lines [format "clock tree %d cells" $clock_cells]
lappend lines [format "hold cells %d, %.1f um2 of %.1f um2 standard cells, %.1f%%" $hold_cells $hold_area $cell_area $hold_share]
lappend lines [format "slvt %d of %d cells, %.1f%%" $slvt $cells $slvt_share]
set report [open $clock_report a]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$hold_share > 10.0} {
  utl::warn FLW 61 "hold cells take over 10% of the standard-cell area"
}
if {$slvt_share > 28.0} {
  utl::warn FLW 62 "the SLVT share is over the specification's 28%"
}
