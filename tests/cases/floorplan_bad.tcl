read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK TURNED BY 90 DEGREES
set bank [$block findInst u_hist0/u_sram/u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R90

# REBUILD QUEUE 20 UM ABOVE THE LOG
set queue [$block findInst u_rebuild_queue/u_sram/u_macro]
set log_high [$block findInst u_error_log/u_sram_high/u_macro]
$queue setPlacementStatus PLACED
$queue setLocation [[$queue getBBox] xMin] [expr {[[$log_high getBBox] yMax] + 20 * $dbu}]

# FRONT-END PIN ON THE WEST EDGE
place_pin -pin_name fe_rd_valid -layer met3 -location {0 900} -pin_size {1.6 0.3} -force_to_die_boundary

write_db $::env(CHECK_PLACE_DB)

# FLOORPLAN CROWDED BY ABOUT 3% OF THE CORE
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(CHECK_SOURCE_FLOORPLAN_DB)
set floorplan_block [[$floorplan getChip] getBlock]
set filler [$floorplan findMaster sky130_fd_sc_hd__fill_8]
for {set i 0} {$i < 15000} {incr i} {
    odb::dbInst_create $floorplan_block $filler extra_cell_$i
}
odb::write_db $floorplan $::env(CHECK_FLOORPLAN_DB)
