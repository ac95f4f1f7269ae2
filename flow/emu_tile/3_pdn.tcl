source flow/common.tcl
source flow/emu_tile/settings.tcl

read_db $::env(RESULTS)/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the M6 straps are the tile's supply pins, which the top reaches from its M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# the SRAM supply pins run east-west on M4 across the whole macro, and the M5 straps cross them
set keepout [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} -halo $keepout
add_pdn_connect -grid sram -layers {M4 M5}

# a strap that only grazes the end of a macro supply pin gets no via, which is harmless because
# the straps across the macro connect that pin
suppress_message PDN 110

pdngen

check_supply_pins

write_db $::env(RESULTS)/3_pdn.odb
