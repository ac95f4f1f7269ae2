source flow/emu/setup.tcl

read_kit_lefs
read_lef $tile_views/emu_tile.lef
read_verilog build/emu/1_synth.v
link_design emu

source flow/scan_swap.tcl

read_constraints constraints/emu.func.sdc
check_unconstrained

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# outline
set tile_master [[ord::get_db] findMaster emu_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

set columns 4
set channel 10.0
set west_strip 10.0
set east_strip 10.0
set row_height 0.27

# tile origins step in multiples of 0.432 um, a whole number of sites (0.054) and of M3 and M5
# tracks (0.036, 0.048), so that the tile pins land on the top's tracks. the core margin of
# 2.16 um is a whole number of these steps and of rows
set tile_grid 0.432
set core_margin 2.16

set die_width [snap [expr {$west_strip + $columns * $tile_width + ($columns - 1) * $channel + $east_strip}] $tile_grid]
set die_height [snap [expr {$die_width / 2}] $row_height]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_kit_tracks

# tile rows
set south_row_y $core_bottom
set north_row_y [expr {$core_bottom + [snap_down [expr {$core_top - $core_bottom - $tile_height}] $row_height]}]
set spine_bottom [expr {$south_row_y + $tile_height}]
set spine_top $north_row_y
set spine_height [expr {$spine_top - $spine_bottom}]

set column_pitch [snap [expr {$tile_width + $channel}] $tile_grid]
for {set column 0} {$column < $columns} {incr column} {
  set column_x($column) [expr {[snap $west_strip $tile_grid] + $column * $column_pitch}]
}

# the south tiles are mirrored (MX), so that the pins on every tile's own south edge face the spine
set tiles {}
foreach cell [get_cells -filter "ref_name == emu_tile"] {
  lappend tiles [get_full_name $cell]
}
foreach tile [lsort -dictionary $tiles] {
  regexp {(\d+)$} $tile -> index
  set column [expr {$index % $columns}]
  if {$index < $columns} {
    place_macro -macro_name $tile -location [list $column_x($column) $north_row_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $tile -location [list $column_x($column) $south_row_y] -orientation MX -exact
  }
  [[ord::get_db_block] findInst $tile] setPlacementStatus FIRM
}

# keep-outs
# each tile row is kept free from its first tile to its last, channels included, and one halo
# beyond the tiles into the spine and the strips. rows are cut away there as well, so that taps
# and rails stay in the spine and the strips
set halo 1.08
set row_band_west [expr {$column_x(0) - $halo}]
set row_band_east [expr {$column_x([expr {$columns - 1}]) + $tile_width + $halo}]
set south_band [list $row_band_west $core_bottom $row_band_east [expr {$spine_bottom + $halo}]]
set north_band [list $row_band_west [expr {$spine_top - $halo}] $row_band_east $core_top]
create_blockage -region $south_band
create_blockage -region $north_band

set block [ord::get_db_block]
set band_west_dbu [ord::microns_to_dbu $row_band_west]
set band_east_dbu [ord::microns_to_dbu $row_band_east]
set spine_rows_bottom [ord::microns_to_dbu [lindex $south_band 3]]
set spine_rows_top [ord::microns_to_dbu [lindex $north_band 1]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_rows_bottom && [$box yMax] <= $spine_rows_top} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {($band_west_dbu - $row_x) / $site_width}]
  set east_x [expr {$row_x + int(ceil(double($band_east_dbu - $row_x) / $site_width)) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# pins
set port_reach 10.0
set clock_clearance 2.0
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set centre_channel_west [expr {$column_x(1) + $tile_width}]
set centre_channel_east $column_x(2)

# core_clk enters the west edge beside the southwest corner, where the clock generator sits. the
# pin stands about 1 um up, below the core and clear of the grid's straps, because on the lowest
# M6 track the router found no path from the pin into the core (DRT-0255)
place_pin -pin_name core_clk -layer M6 -location {0 1.2} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M6 -location {0 1.456} -force_to_die_boundary

set_io_pin_constraint -pin_names [get_ports scan_*] \
  -region [format "left:%.3f-%.3f" $clock_clearance [expr {$spine_bottom - $port_reach - $clock_clearance}]]
set_io_pin_constraint -pin_names [get_ports fill_*] \
  -region [format "left:%.3f-%.3f" [expr {$spine_bottom - $port_reach}] $spine_middle]
set_io_pin_constraint -pin_names [get_ports edge_*] \
  -region [format "left:%.3f-%.3f" $spine_middle [expr {$spine_top + $port_reach}]]
set_io_pin_constraint -pin_names [get_ports result_*] \
  -region [format "right:%.3f-%.3f" [expr {$spine_bottom - $port_reach}] [expr {$spine_top + $port_reach}]]
set_io_pin_constraint -pin_names [get_ports {ahb_* fabric_clk fabric_rst_n}] \
  -region [format "top:%.3f-%.3f" $centre_channel_west $centre_channel_east]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# report
file mkdir build/emu/reports
set report [open build/emu/reports/2_floorplan.rpt w]
puts $report [format "tile %.3f x %.3f um" $tile_width $tile_height]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "core %.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
puts $report [format "spine %.3f to %.3f, %.3f um high" $spine_bottom $spine_top $spine_height]
puts $report [format "west strip %.3f um, east strip %.3f um" $column_x(0) \
                [expr {$die_width - $column_x([expr {$columns - 1}]) - $tile_width}]]
for {set column 1} {$column < $columns} {incr column} {
  puts $report [format "channel %d %.3f um" $column \
                  [expr {$column_x($column) - $column_x([expr {$column - 1}]) - $tile_width}]]
}
foreach tile [lsort -dictionary $tiles] {
  set inst [$block findInst $tile]
  lassign [$inst getLocation] x y
  puts $report [format "%-9s %-3s %8.3f %8.3f" $tile [$inst getOrient] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $report

write_db build/emu/2_floorplan.odb
