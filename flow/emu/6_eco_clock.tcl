# branch delays on extracted wires
# the tree stage delays the top's flops on estimated wires and to the tile insertion that the tile
# report gave then, and routed they came 47 ps after the tile flops (run flat-2). each group of top
# flops is brought again to its column's tile pins plus the middle of the tile's insertion range
# at SS, by taking out or adding delay buffers in front of its root
set tile_report [expr {[info exists ::env(TILE_CLOCK_REPORT)] ? $::env(TILE_CLOCK_REPORT) : "build/emu_tile/reports/6_final.rpt"}]
set tile_times {}
set report [open $tile_report r]
foreach line [split [read $report] \n] {
  if {[regexp {^insertion ss \S+ \d+ pins min (\S+) ps max (\S+) ps} $line -> earliest latest]} {
    lappend tile_times $earliest $latest
  }
}
close $report
if {[llength $tile_times] == 0} {
  utl::error FLW 82 "$tile_report gives no insertion at ss"
}
set tile_middle [expr {([tcl::mathfunc::min {*}$tile_times] + [tcl::mathfunc::max {*}$tile_times]) / 2}]

# arrivals are read without derate, as the flat clock check judges them
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0
  set_timing_derate -$side -net_delay 1.0
}
sta::worst_slack_scene [lindex [sta::scenes] 0] max

proc ss_arrival {pin} {
  set arrival ""
  set paths [[lindex [[sta::find_pin $pin] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq "ss"} {
      set arrival [expr {1e12 * [$path arrival]}]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    utl::error FLW 83 "$pin has no clock arrival at ss"
  }
  return $arrival
}

proc mean_ss_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [ss_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc find_iterm {pin} {
  set split [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
  return [$inst findITerm [string range $pin [expr {$split + 1}] end]]
}

# flop clock pins below a net, through buffers but not through clock gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} continue
    if {[[$inst getMaster] isSequential]} {
      lappend sinks [iterm_name $iterm]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

# clock gates below a net, through buffers
proc tree_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {![[$inst getMaster] isSequential]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend gates {*}[tree_gates [$output getNet]]
        }
      }
    }
  }
  return $gates
}

# the delay buffers in front of a pin, nearest first, each with its own delay.
# the buffer whose input lies on a trunk or H-tree net is left out and stays. taking it out routes
# that trunk net again, and the router then stayed for more than 80 minutes in one worker of its
# pass over guide tiles (run trunk-route-1)
proc delay_chain {pin} {
  set chain {}
  set trunk [trunk_nets]
  set iterm [find_iterm $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clock_(delay|trim)_\d+$} [[$driver getInst] getName]]} break
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] in $trunk} break
    lappend chain [$driver getInst] [expr {[ss_arrival [iterm_name $iterm]] - [ss_arrival [iterm_name $input]]}]
    set iterm $input
  }
  return $chain
}

set trim_buffer BUFx2_ASAP7_75t_L
set trim_count 0
set removed 0

# moves a pin's arrival by about shift ps. a late pin loses buffers of its chain, nearest first,
# and an early one gets new buffers of the chain's mean delay
proc shift_pin {pin shift chain} {
  global trim_buffer trim_count removed
  set units [dict values $chain]
  set unit [expr {[llength $units] > 0 ? [tcl::mathop::+ {*}$units] / [llength $units] : 20.0}]
  set moved 0.0
  if {$shift < 0} {
    foreach {inst delay} $chain {
      if {$moved - $delay / 2 <= $shift} break
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set moved [expr {$moved - $delay}]
    }
  } else {
    set box [[[find_iterm $pin] getInst] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    while {$moved + $unit / 2 < $shift} {
      insert_buffer -buffer_cell $trim_buffer -load_pins [sta::find_pin $pin] -location $location \
        -buffer_name clock_trim_$trim_count -net_name clock_trim_net_$trim_count
      incr trim_count
      set moved [expr {$moved + $unit}]
    }
  }
  return $moved
}

# tile columns
set block [ord::get_db_block]
set pin_xs {}
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [[$inst findITerm core_clk] getBBox]
    lappend pin_xs [format %.1f [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    lappend tile_pins [$inst getName]/core_clk
  }
}
set column_xs [lsort -real -unique $pin_xs]
set columns [dict create]
foreach x $pin_xs pin $tile_pins {
  dict lappend columns [lsearch -exact $column_xs $x] $pin
}

# measurement
# every group and chain is measured before the first change, since a change takes the parasitics
# of its nets
set plan {}
dict for {column pins} $columns {
  set target [expr {[mean_ss_arrival $pins] + $tile_middle}]
  set register_net [[[$block findInst column_register_root_$column] findITerm Y] getNet]
  set pin column_register_root_$column/A
  lappend plan $pin [expr {$target - [mean_ss_arrival [tree_sinks $register_net]]}] [delay_chain $pin] \
    $column $target

  set gate_net [[[$block findInst column_gate_root_$column] findITerm Y] getNet]
  set gate_shifts {}
  foreach inst [tree_gates $gate_net] {
    set gate [$inst getName]
    set flops [tree_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $flops] > 0} {
      lappend gate_shifts $gate/CLK [expr {$target - [mean_ss_arrival $flops]}]
    }
  }
  if {[llength $gate_shifts] > 0} {
    set common [tcl::mathfunc::max {*}[dict values $gate_shifts]]
    set pin column_gate_root_$column/A
    lappend plan $pin $common [delay_chain $pin] $column $target
    dict for {pin shift} $gate_shifts {
      lappend plan $pin [expr {$shift - $common}] [delay_chain $pin] $column $target
    }
  }
}

# dry run
if {[info exists ::env(CLOCK_TRIM_DRY)]} {
  foreach {pin shift chain column target} $plan {
    puts [format "plan column %d target %.1f %s shift %.1f chain %s" $column $target $pin $shift [dict values $chain]]
  }
  return
}

# delay changes
# what a gate root cannot move is left to the gates below it. a gate still late by more than
# swap_limit after its own chain takes the SLVT cell of its size, about 18 ps faster at SS
set swap_limit 10.0
set swapped 0
set trunk_pins [dict create]
foreach net [trunk_nets] {
  dict set trunk_pins [$net getName] [net_pins $net]
}
set lines [list [format "tile insertion middle at ss %.1f ps" $tile_middle]]
set root_left [dict create]
foreach {pin shift chain column target} $plan {
  set gate [expr {![string match column_* $pin]}]
  if {$gate} {
    set shift [expr {$shift + [dict get $root_left $column]}]
  }
  set moved [shift_pin $pin $shift $chain]
  if {[string match column_gate_root_* $pin]} {
    dict set root_left $column [expr {$shift - $moved}]
  }
  set left [expr {$shift - $moved}]
  set inst [[find_iterm $pin] getInst]
  set master [[$inst getMaster] getName]
  if {$gate && $left < -$swap_limit && [regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL faster] &&
      [[ord::get_db] findMaster $faster] ne "NULL"} {
    $inst swapMaster [[ord::get_db] findMaster $faster]
    incr swapped
    lappend lines [format "column %d %s left %.1f ps, %s to %s" $column $pin $left $master $faster]
  }
  if {!$gate || abs($moved) > 0} {
    lappend lines [format "column %d target %.1f ps %s shift %.1f ps moved %.1f ps" $column $target $pin $shift $moved]
  }
}
lappend lines "delay buffers: $removed taken out, $trim_count added; gates swapped to SLVT: $swapped"
dict for {name pins} $trunk_pins {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne $pins} {
    utl::error FLW 98 "the clock step changed the pins of trunk net $name"
  }
}
set report [open $::env(REPORTS)/6_eco_clock.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# the constraints are read again for their derates, and for port budgets that count from the port
# registers' new mean arrival
read_constraints $::env(SDC)
