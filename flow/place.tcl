source [file dirname [info script]]/settings.tcl

read_db $flow_out/pdn.odb
read_timing_views

# SCAN FLOPS
# Chains are stitched after placement, by location.
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix
scan_replace
global_connect

# The constraints are read after the scan flops replace the plain ones, since
# exceptions read before were lost on the replaced flops.
read_constraints

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters $tie_master -left 1 -right 1

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
write_db $flow_out/place_global.odb

# ELECTRICAL REPAIR
# The functional SDC holds scan_en and scan_mode by case analysis, and repair
# leaves constant nets alone. They are freed here so that both get a buffer
# tree; scan_en reaches every clock gate now and every scan flop later.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DETAILED PLACEMENT
adopt_lane_cells
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_out/place.odb

# TIMING
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# CONGESTION
# Global routing here only estimates overflow, and the database is not saved.
# The rip-up rounds are capped, since an unbounded run took over 20 minutes.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $flow_out/place_congestion.rpt

# PICTURE
write_def $flow_out/place.def
exec $::env(PYTHON_EXE) [file dirname [info script]]/layout_picture.py $flow_out/place.def $flow_out/place.png \
    $tech_lef $cell_lef {*}[lmap master $sram_masters {string cat $view_dir/$master.lef}] 2>@1
