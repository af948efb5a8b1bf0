# PARASITICS OF A ROUTED DATABASE WHOSE CHANGED NETS HAVE NO WIRES
# Sourced by the ECO steps (flow/eco.tcl, flow/eco_scan_hold.tcl).

# A net that a step changes is timed on its placement estimate until the
# next round routes it, and routed wires are heavier than that estimate: on
# run trunk-route's first-round database, the routed slew at ss over the
# estimate, for the 26,799 signal nets whose estimate passed 0.2 ns, was 1.06
# at the median, 1.28 at the 90th and 1.59 at the 99th percentile. Repairs of
# estimated nets that reached the limit then missed it once routed (0.76 to
# 0.90 ns at ss). So the estimate of a changed net takes the signal layer's
# resistance and capacitance raised by estimate_factor each. est:: gives the
# present values in ohm/m and F/m; set_wire_rc takes kohm/um and pF/um.
set estimate_factor 1.15

proc raise_signal_estimate {} {
    source $::platform_dir/setRC.tcl
    set scene [sta::cmd_scene]
    set_wire_rc -signal \
        -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9 * $::estimate_factor}] \
        -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e6 * $::estimate_factor}]
    puts [format "signal wire estimate: %.4g kohm/um, %.4g pF/um" \
        [expr {[est::wire_signal_resistance $scene] * 1e-9}] [expr {[est::wire_signal_capacitance $scene] * 1e6}]]
}

# read_spef drops the parasitics of every net, so a net that an earlier step
# left without wires, which the extraction leaves out, then reads as bare
# pins: u_lane1/eco_func_slow_r1_detour_net_131298 had 0.139 pF of wire on
# its estimate and none after read_spef. The steps' figures before a repair,
# and the scan-input step, which repairs nothing, read such nets so (run
# clock-balance). The placement estimate of every net is therefore written
# as a SPEF and read first, and the extraction over it, so that the routed
# nets take extracted values and the others keep their estimate.
proc read_routed_parasitics {spef estimate_spef} {
    estimate_parasitics -placement -spef_file $estimate_spef
    read_spef $estimate_spef
    read_spef $spef
    file delete $estimate_spef
}
