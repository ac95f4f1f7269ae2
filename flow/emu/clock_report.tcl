# late rising arrivals are read one corner at a time, so the figures carry no derate spread. flat
# insertion to the tile flops needs the tile's own tree and is reported by the flat clock check
proc corner_arrivals {pin} {
  set arrivals [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    dict set arrivals [lindex [$path tag] 1] [expr {1e12 * [$path arrival]}]
  }
  $paths finish
  return $arrivals
}

proc position_of {tile} {
  regexp {(\d+)$} $tile -> index
  expr {$index < 4 ? "N$index" : "S[expr {$index - 4}]"}
}

# tile clock pins
set lines {}
set tile_pins {}
foreach cell [get_cells -filter "ref_name == emu_tile"] {
  lappend tile_pins [get_full_name $cell]
}
foreach tile [lsort -dictionary $tile_pins] {
  dict for {corner arrival} [corner_arrivals [get_pins $tile/core_clk]] {
    lappend lines [format "tile pin %s %s %s %.1f ps" [position_of $tile] $tile $corner $arrival]
  }
}

# top flops
foreach clock {core_clk fabric_clk} {
  set spans [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell ref_name] eq "emu_tile"} continue
    dict for {corner arrival} [corner_arrivals $pin] {
      dict lappend spans $corner $arrival
    }
  }
  dict for {corner times} $spans {
    set times [lsort -real $times]
    lappend lines [format "top flops %s %s %d pins min %.1f ps max %.1f ps spread %.1f ps" $clock $corner \
                     [llength $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}

set report [open $clock_report a]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
