source [file dirname [info script]]/settings.tcl

set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set start_time   [clock seconds]

read_db $flow_out/eco.odb

# FILL
# Plain fill only. Decap cells are core cells that remove_fillers leaves in
# place, so they would hold the sites that later ECO buffers need, and
# sign-off judges static drop alone. Metal fill is left to the level above,
# since the block's DRC runs without the density rules.
filler_placement $fill_masters
check_placement -verbose
global_connect

# DATABASE AND NETLISTS
# Written before any extraction, which drops the router's patches.
write_db $flow_out/final.odb
write_def $flow_out/final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $flow_out/final.v
write_verilog -include_pwr_gnd $flow_out/final_pg.v

# PICTURE
set lefs [concat [list $tech_lef $cell_lef] [lmap master $sram_masters {string cat $view_dir/$master.lef}]]
exec $::env(PYTHON_EXE) [file dirname [info script]]/route_picture.py $flow_out/final.def $flow_out/final.png \
    $flow_out/place.def {*}$lefs >@stdout 2>@stderr

# GDS
set layouts [concat [glob $platform_dir/gds/*.gds] \
    [lmap master $sram_masters {string cat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$master.gds}]]
exec $::env(PYTHON_EXE) [file dirname [info script]]/gds.py $flow_out/final.def $flow_out/final.gds \
    $platform_dir/sky130hd.lyt $design_name --lef {*}$lefs --gds {*}$layouts >@stdout 2>@stderr
puts "final: [expr {[clock seconds] - $start_time}] s"
