source flow/common.tcl

# tile views
# the stages up to the route read the views written from the tile's tree stage, and the ECO and
# later stages the final ones (TILE_VIEWS)
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/emu_tile"}]
read_kit_liberty
foreach corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}] {
  read_liberty -corner $corner $tile_views/emu_tile_$corner.lib
}

# M8 and M9 take the extraction rules' resistance. the platform leaves them without one, which
# stops the drop analysis (PSM-0021) once the top grid has straps there
proc set_top_rc {} {
  set_kit_rc
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
