read_db build/emu/4_place.odb

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# standard cells are drawn as highlights, because at this width they are smaller than a pixel
# and the viewer would leave them out
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  gui::highlight_inst [$inst getName] 0
}

set die [[ord::get_db_block] getDieArea]
set die_area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
file mkdir doc/images
save_image -area $die_area -width 600 doc/images/emu_placed.png

exit
