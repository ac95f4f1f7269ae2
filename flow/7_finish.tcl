source flow/common.tcl
source flow/$::env(DESIGN)/views.tcl

set design $::env(DESIGN)
read_db $::env(RESULTS)/[expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "6_route.odb"}]
set_level_rc

# scan chains
set scan_report $::env(REPORTS)/scan_chains.txt
set scan_check_only 1
source flow/scan_stitch.tcl

# final views
# the database and the DEF are written before extraction, which drops the router's patches
set final $::env(RESULTS)/6_final
write_db $final.odb
write_def $final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final.v

# gds
# the kit ships GDS for its standard cells only. the fakeram macros stay empty cells of their own
# name, which the merge is told to accept (GDS_ALLOW_EMPTY), and DRC and LVS see them as black boxes
set objects $::env(RESULTS)/objects
file mkdir $objects
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram7_128x64.lef {*}$block_lefs
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $objects/klayout.lyt \
  --lef-files {*}$lefs --reference-dir [file dirname [file normalize $final.def]]

set cell_gds {}
foreach vt {L R SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set fakeram_gds [glob -nocomplain $platform_dir/gds/fakeram*.gds]
if {[llength $fakeram_gds] == 0} {
  puts "gds: the kit has no fakeram GDS, fakeram_256x64 and fakeram7_128x64 are left empty"
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $final.def] \
  -rd in_files=[join [concat $cell_gds $fakeram_gds $block_gds]] -rd seal_file= \
  -rd out_file=[file normalize $final.gds] -rd tech_file=$objects/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# parasitics and timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef

# the kit has one set of extraction rules. the SPEF is read for each corner, because read once it
# annotates the first corner only
foreach corner [sta::scenes] {
  read_spef -corner $corner $final.spef
}

# the constraints are read once the wires are annotated, because each port budget counts from the
# register nearest the mean clock arrival when they are read, as in the sign-off. read before
# extraction, the top's reference register lay 54 ps after the extracted mean (606.1 against
# 551.7 ps at SS), which put fill_valid 10.4 ps under its setup in this report while the whole run
# gave +1.4 ps (runs top-mend-2, signoff-top-9)
set ::clock_tree_built 1
read_constraints $::env(SDC)
report_corner_timing $::env(REPORTS)/6_final.rpt
report_clock_skew
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
  > $::env(REPORTS)/6_final_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 > $::env(REPORTS)/6_final_hold_paths.rpt
report_design_area
set clock_report $::env(REPORTS)/6_final.rpt
source flow/$design/clock_report.tcl

# picture
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
