# Bad floorplan for check_floorplan: one bank turned by 90 degrees, the
# rebuild queue pushed to 20 um from the high log word, and a front-end pin
# moved to the west edge. Reads and writes the databases named by
# CHECK_SOURCE_DB and CHECK_PLACE_DB.

read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set bank [$block findInst u_hist0/u_sram/u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R90

set queue [$block findInst u_rebuild_queue/u_sram/u_macro]
set log_high [$block findInst u_error_log/u_sram_high/u_macro]
$queue setPlacementStatus PLACED
$queue setLocation [[$queue getBBox] xMin] [expr {[[$log_high getBBox] yMax] + 20 * $dbu}]

place_pin -pin_name fe_rd_valid -layer met3 -location {0 900} -pin_size {1.6 0.3} -force_to_die_boundary

write_db $::env(CHECK_PLACE_DB)
