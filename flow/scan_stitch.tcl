set scan_block [ord::get_db_block]
if {![info exists scan_port_buffer]} {
  set scan_port_buffer BUFx2_ASAP7_75t_L
}
set scan_check_only [expr {[info exists scan_check_only] && $scan_check_only}]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# clock port behind a flop
proc scan_clock_port {flop} {
  global scan_clock_of_net
  set net [[$flop findITerm CLK] getNet]
  set leaf $net
  if {$net ne "NULL" && [info exists scan_clock_of_net([$net getName])]} {
    return $scan_clock_of_net([$net getName])
  }
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set scan_clock_of_net([$leaf getName]) [[lindex $ports 0] getName]
      return [[lindex $ports 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 40 "no clock port found behind [$flop getName]"
}

# a chain is traced back from its output port, so that hold buffers on a branch towards SI do not
# hide the next flop. every flop and every inverter turns the shifted bit over
proc scan_trace {scan_in scan_out} {
  global scan_block
  set flops {}
  set inversions 0
  set net [[$scan_block findBTerm $scan_out] getNet]
  set steps 0
  set most [llength [$scan_block getInsts]]
  while {1} {
    set start ""
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        set start [$port getName]
      }
    }
    if {$start eq $scan_in} break
    if {$start ne ""} {
      utl::error FLW 41 "chain $scan_out starts at port $start, not at $scan_in"
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 42 "chain $scan_out is open at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[scan_is_flop $inst]} {
      lappend flops [$inst getName]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 43 "chain $scan_out passes through [$inst getName] ($master)"
    }
    if {$net eq "NULL"} {
      utl::error FLW 42 "chain $scan_out is open at [$inst getName]"
    }
    if {[incr steps] > $most} {
      utl::error FLW 44 "chain $scan_out loops"
    }
  }
  list [lreverse $flops] [expr {$inversions % 2}]
}

proc scan_report_lines {} {
  global scan_chains
  set lines [list "# chain scan_in scan_out clock length inverted"]
  set index 0
  set seen [dict create]
  foreach chain $scan_chains {
    lassign $chain scan_in scan_out clock
    lassign [scan_trace $scan_in $scan_out] flops inversion
    foreach name $flops {
      if {[dict exists $seen $name]} {
        utl::error FLW 45 "$name sits on two chains"
      }
      dict set seen $name $index
    }
    lappend lines [format "%d %s %s %s %d %d" $index $scan_in $scan_out $clock [llength $flops] $inversion]
    incr index
  }
  return $lines
}

# check against the stitching report
if {$scan_check_only} {
  set report [open $scan_report r]
  set stitched [split [string trim [read $report]] \n]
  close $report
  set scan_chains {}
  foreach line [lrange $stitched 1 end] {
    lappend scan_chains [lrange $line 1 3]
  }
  set lines [scan_report_lines]
  if {$lines ne $stitched} {
    utl::error FLW 46 "the chains differ from $scan_report: [lrange $lines 1 end]"
  }
  puts "scan_stitch: chains unchanged, [join [lrange $lines 1 end] {, }]"
  return
}

# scan flops by clock
# only flops whose SI is still on its tie cell are taken. the reset synchronizer and the port gating
# flops are not swapped, and are refused here too in case they were
set domain_flops [dict create]
set scan_ties {}
foreach inst [$scan_block getInsts] {
  if {![scan_is_flop $inst]} continue
  set name [$inst getName]
  if {[string match *reset_stage* $name] || [string match *port_open* $name]} {
    utl::error FLW 47 "$name must stay out of the chains"
  }
  set tie [scan_driver [[$inst findITerm SI] getNet]]
  if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
    utl::error FLW 48 "SI of $name is not on a tie cell; the design is stitched already"
  }
  lappend scan_ties [$tie getInst]
  dict lappend domain_flops [scan_clock_port $inst] $inst
}

# location order
# flops on one clock net before the tree (the clock root or one clock gate) are kept together, so
# that chain neighbours share most of their clock path and the hold check between them keeps its
# pessimism removal. the groups, and the flops in each group, are walked up and down in vertical
# strips from west to east, and the walk is shared out in equal runs among the clock's chains
set scan_strip_width 2.0
set scan_group_strip_width 20.0

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_walk {items width} {
  set west 1e9
  foreach item $items {
    set west [expr {min($west, [lindex $item 0])}]
  }
  set walk {}
  foreach item $items {
    lassign $item x y payload
    set strip [expr {int(($x - $west) / $width)}]
    lappend walk [list $strip [expr {$strip % 2 ? -$y : $y}] $payload]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $walk]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

set chain_flops [dict create]
dict for {clock flops} $domain_flops {
  set chains {}
  set index 0
  foreach chain $scan_chains {
    if {[lindex $chain 2] eq $clock} {
      lappend chains $index
    }
    incr index
  }
  if {[llength $chains] == 0} {
    utl::error FLW 49 "[llength $flops] scan flops on $clock have no chain"
  }
  if {[llength $flops] < [llength $chains]} {
    utl::error FLW 49 "$clock has fewer scan flops than chains"
  }

  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [concat [scan_centre $flop] $flop]
  }
  set centres {}
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $net]
  }
  set walk {}
  foreach net [scan_walk $centres $scan_group_strip_width] {
    lappend walk {*}[scan_walk [dict get $groups $net] $scan_strip_width]
  }

  set count [llength $walk]
  set start 0
  set position 0
  foreach index $chains {
    set length [expr {$count / [llength $chains] + ($position < $count % [llength $chains])}]
    dict set chain_flops $index [lrange $walk $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    incr position
  }
}

set index 0
foreach chain $scan_chains {
  if {![dict exists $chain_flops $index]} {
    utl::error FLW 49 "chain $index has no scan flops on [lindex $chain 2]"
  }
  incr index
}

# a synchronizer's first stage is moved ahead of the last ordinary flop, because at the end of a
# chain it would put a metastable flop on an output
dict for {index run} $chain_flops {
  set last [llength $run]
  while {[incr last -1] >= 0 && [string match *sync_stage1* [[lindex $run $last] getName]]} {}
  if {$last < 0} {
    utl::error FLW 50 "chain $index holds only synchronizer first stages"
  }
  if {$last != [llength $run] - 1} {
    dict set chain_flops $index [linsert [lreplace $run $last $last] end [lindex $run $last]]
  }
}

# tie cells
foreach tie $scan_ties {
  set net [[$tie findITerm L] getNet]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}

# stitching
proc scan_port_buffer_at {name port} {
  global scan_block scan_port_buffer
  set master [[ord::get_db] findMaster $scan_port_buffer]
  set buffer [odb::dbInst_create $scan_block $master $name]
  set core [$scan_block getCoreArea]
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_output_net {flop} {
  global scan_block
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block "[$flop getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

dict for {index run} $chain_flops {
  lassign [lindex $scan_chains $index] scan_in scan_out

  set in_port [$scan_block findBTerm $scan_in]
  set out_port [$scan_block findBTerm $scan_out]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 51 "no port $scan_in or $scan_out"
  }

  set buffer [scan_port_buffer_at scan_in_buffer_$index $in_port]
  [$buffer findITerm A] connect [$in_port getNet]
  set net [odb::dbNet_create $scan_block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $net
  foreach flop $run {
    [$flop findITerm SI] connect $net
    set net [scan_output_net $flop]
  }

  # RTL scan output tie removed
  set out_net [$out_port getNet]
  set tie [scan_driver $out_net]
  if {$tie ne "NULL"} {
    if {![string match TIELO* [[[$tie getInst] getMaster] getName]] || [llength [$out_net getITerms]] != 1} {
      utl::error FLW 53 "$scan_out is driven by [[$tie getInst] getName], not by a tie cell of its own"
    }
    odb::dbInst_destroy [$tie getInst]
  }
  set buffer [scan_port_buffer_at scan_out_buffer_$index $out_port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
}

# report
set lines [scan_report_lines]
dict for {index run} $chain_flops {
  if {[lindex $lines [expr {$index + 1}] 4] != [llength $run]} {
    utl::error FLW 52 "chain $index traces to [lindex $lines [expr {$index + 1}] 4] flops, not [llength $run]"
  }
}
set report [open $scan_report w]
puts $report [join $lines \n]
close $report
foreach line [lrange $lines 1 end] {
  puts "scan_stitch: chain $line"
}
