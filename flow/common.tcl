set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# kit views
proc read_kit_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef $platform_dir/lef/fakeram7_128x64.lef
}

# a session that writes a timing view must set CORNERS to one corner, because with both loaded
# the fast view takes the slow clock-to-output
proc read_kit_liberty {} {
  global platform_dir
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
      foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$file
      }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_128x64.lib
  }
}

source $platform_dir/liberty_suppressions.tcl

# STA-1111 is muted. the FF and SS views of a few RVT XOR, XNOR and half-adder cells disagree on
# their arc types, and the flow uses no RVT logic cells
suppress_message STA 1111

proc make_kit_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
}

# global route
# M2 and M3 keep more of their tracks in reserve. with an even reserve the router filled them to
# half and left M5 and M6 nearly empty, and long nets on those two layers cost the tile up to
# 230 ps at SS. the router stops with GRT-0116 while any edge is over capacity, so a run that ends
# here has no overflow
proc route_globally {congestion_report} {
  global signal_layers
  set_global_routing_layer_adjustment $signal_layers 0.2
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  global_route -congestion_iterations 100 -verbose -congestion_report_file $congestion_report
}

# the kit's default max_transition, in ps
set kit_slew_limit 320

# clock wires are estimated on M5, where the trees run (19 ohm/um against the platform's 51)
proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# dont-use by family and threshold
proc kit_dont_use {flavours} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_*]
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
  foreach flavour {L R SL} {
    if {$flavour ni $flavours} {
      set_dont_use [get_lib_cells *_ASAP7_75t_$flavour]
    }
  }
}

proc report_corner_timing {file} {
  set lines {}
  foreach corner [sta::scenes] {
    foreach {check side} {setup max hold min} {
      lappend lines [format "%s %s wns %.1f ps tns %.1f ps" $corner $check \
                       [expr {1e12 * [sta::worst_slack_scene $corner $side]}] \
                       [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $side]}]]
    }
  }
  set report [open $file w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# an SDC object that matches nothing stops the run here, where OpenSTA only warns
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
  if {[llength $misses] > 0} {
    utl::error FLW 1 "$file names objects that match nothing: [lindex $misses 0]"
  }
}

proc check_unconstrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set messages [utl::teeStringEnd]
  if {[regexp -line {^Warning: .*} $messages line]} {
    utl::error FLW 2 "timing setup is incomplete: $line"
  }
}

# check_power_grid is left out while placement is not legal, because it wants cells on their rows
proc check_supply_pins {{legal 1}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 3 "$open supply pins are not connected"
  }
  if {$legal} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

proc macro_by_name {pattern} {
  set cells [get_cells -hier $pattern]
  if {[llength $cells] != 1} {
    utl::error FLW 4 "$pattern matches [llength $cells] instances"
  }
  sta::sta_to_db_inst [lindex $cells 0]
}

# fillers of all three flavours, because a row of one threshold flavour takes only fillers of that
# flavour (DPL-0050 otherwise)
proc place_fillers {} {
  set fill_cells {}
  foreach flavour {L R SL} {
    foreach name {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
}
