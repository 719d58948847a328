add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the lower mesh; M5 and M7 also carry the through bus
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
# M6 straps every 5.4 um. The M5 straps, 0.12 um wide, are fed only where M6
# crosses them, and run 22 dropped 16.6 mV on VDD in the north band between
# crossings 10.8 um apart; 5.4 um read 12.6 mV in an estimate on its database.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps every 10.8 um, not 21.6. Run 11 dropped 16.7 mV of the 16.8
# allowed on VDD in the north band, which the last M8 VDD strap feeds through
# M7 and M6. M7 carried 4% of the signal wire.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0

# The class map stands 1.9 um taller than node bank 3 beside it, so the three
# rows above bank 3 begin at the class map's east halo, and the nearest M5
# straps that reach them are 7.8 um further east. Fed over that much M1 and
# M2 rail, their west end dropped 19.1 mV against 11 mV beside it (run 22).
# One more M5 pair stands over their first cells.
set class_map [[ord::get_db_block] findInst u_class_map.u_sram]
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
set pocket_offset [expr {[[$class_map getBBox] xMax] / 1000.0 + $::env(MACRO_ROWS_HALO_X) + 0.28 - $core_left}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 160 -offset $pocket_offset \
  -number_of_straps 1 -starts_with POWER

source $::env(FLOW_DIR)/pdn_upper.tcl
add_upper_mesh core

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays break the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Each SRAM gets its own M5 straps of both nets at 2 um across its M4 supply
# pins, since the sparse mesh would miss the narrow register files.
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
  -cells {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.88 -pitch 2.0 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
