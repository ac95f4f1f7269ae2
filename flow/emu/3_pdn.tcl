source flow/emu/setup.tcl

set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/emu"}]
read_db $results/2_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# the bumps land on M9, so its straps are the top's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# M8 and M9 carry no signals, so their straps are as close as the wide-metal spacing allows
# (1.6 um wide, 1.1 um apart). a 16 um bump pad then covers two or three M9 straps of its net
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# M6 to M7 and M8 to M9 get an explicit cut pitch. pdngen's own via arrays put the V6 cuts 34 nm
# apart where the deck wants 45, and its V8 arrays fail the GDS wire check
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tile grids
# pdngen applies a tile grid's halo to the tile's obstructions in the tile's own frame, and to its
# pins in the die's frame. the obstructions reach the pin edge (south) and stop short of the other
# three edges, so the halo there covers that margin too. toward a channel the halo is as wide as
# the widest channel allowed (12 um), and the top's own rails and M5 and M6 straps then stay in
# the spine and the strips.
# toward the spine the halo stays below the floorplan's row keep-out (1.08 um), because the
# outermost spine rails lie on the keep-out's edge. M5 straps stopped there get no stack on those
# rails, which are then fed only from the die's two ends. on the mirrored south tiles the pins take
# the halo's north value, so over their pin span the M5 straps still end 3.24 um from the tile
set halo 0.54
set margin_halo 3.24
set channel_halo 12.0

# the drop analysis feeds each tile from the middle of each of its M6 supply pins. over the tiles
# M7 is therefore the tile grid's own, in VDD and VSS pairs that repeat every 10.8 um with one pair
# on the tile's centre line, and pdngen keeps the top's M7 out of the tiles and their halos
set pair_width 0.544
set pair_spacing 0.156
set pair_pitch 10.8
set tiles {}
foreach cell [get_cells -filter "ref_name == emu_tile"] {
  lappend tiles [[ord::get_db_block] findInst [get_full_name $cell]]
}
set tile_edges {}
foreach tile $tiles {
  lappend tile_edges [[$tile getBBox] xMin] [[$tile getBBox] xMax]
}
set west_edge [tcl::mathfunc::min {*}$tile_edges]
set east_edge [tcl::mathfunc::max {*}$tile_edges]

foreach tile $tiles {
  set box [$tile getBBox]
  set west_halo [expr {[$box xMin] == $west_edge ? $margin_halo : $channel_halo}]
  set east_halo [expr {[$box xMax] == $east_edge ? $margin_halo : $channel_halo}]
  set name [$tile getName]
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances $name \
    -halo [list $west_halo $halo $east_halo $margin_halo]
  set centre [expr {[ord::dbu_to_microns [$box getDX]] / 2}]
  add_pdn_stripe -grid $name -layer M7 -width $pair_width -spacing $pair_spacing -pitch $pair_pitch \
    -offset [expr {fmod($centre - ($pair_width + $pair_spacing) / 2, $pair_pitch)}]
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8}
}

pdngen

check_supply_pins

write_db $results/3_pdn.odb
