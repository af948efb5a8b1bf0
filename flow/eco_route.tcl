source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/antenna.tcl
source [file dirname [info script]]/trunk_route.tcl

# DETAILED ROUTE AND ANTENNA ROUNDS AFTER THE ECO STEPS
# Two steps of a round, each with its database: 'droute' routes the nets that
# the ECO steps left without wires (eco1_edit.odb to eco1_droute.odb),
# 'antenna' checks the routes and mends antennas in rounds (eco1_droute.odb
# to eco1.odb).
set step [expr {[info exists ::env(ECO_ROUTE_STEP)] ? $::env(ECO_ROUTE_STEP) : "droute"}]
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set prefix eco$eco_round
set diode_master  sky130_fd_sc_hd__diode_2
set route_end_iteration 64
set antenna_rounds 3
set antenna_margin 10
set start_time    [clock seconds]

# ECO_ROUTE_INPUT names the database that a detailed route starts from when
# it routes again the nets that the round's own route left open (the round's
# routed database); by default it is the round's edited database.
set input $flow_out/${prefix}_[expr {$step eq "droute" ? "edit" : "droute"}].odb
if {$step eq "droute" && [info exists ::env(ECO_ROUTE_INPUT)]} {
    set input $::env(ECO_ROUTE_INPUT)
}
read_db [route_input $input]
read_timing_views
set ::clock_tree_built 1
read_constraints
set_placement_padding -masters $tie_master -left 1 -right 1
set route_args [list -droute_end_iter $route_end_iteration -verbose 1 \
    -output_drc $flow_out/${prefix}_${step}_drc.rpt -output_maze $flow_out/${prefix}_${step}_maze.log]

if {$step eq "droute"} {
    # A net that a route left open: in run root-split's trial third round,
    # the detailed route left phy_rd3_data[3] with 12.6 of its 361 um of
    # wire, apart from hold29385/A, and reported no violation. Its wire is
    # removed, and this route routes it again on its guides. The list is
    # ECO_OPEN_NETS (the nets that this round's route left open, from
    # flow/open_nets.py), or else the nets whose wire the extraction of the
    # round before found starting at no pin.
    set open_list $flow_out/eco[expr {$eco_round - 1}]_open_nets.txt
    if {[info exists ::env(ECO_OPEN_NETS)]} {
        set open_list $::env(ECO_OPEN_NETS)
    }
    if {![route_resumed] && [file exists $open_list]} {
        set stream [open $open_list]
        set names [split [string trim [read $stream]] \n]
        close $stream
        set cleared 0
        foreach name $names {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                error "$open_list names $name, which the database does not hold"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        puts "open nets of the round before, wires removed: $cleared of [llength $names]"
    }
    if {![route_resumed]} {
        set unrouted [lmap net [[ord::get_db_block] getNets] {expr {[core_trunk_net $net] && [$net getWire] eq "NULL" ? $net : [continue]}}]
        route_apart [route_input $input] $unrouted "${prefix} core trunk nets without wires"
    }
    route_retrying_access 0
    puts "detailed route: [drt::detailed_route_num_drvs] violations, [expr {[clock seconds] - $start_time}] s"
    write_db $flow_out/${prefix}_droute.odb
    exit
}

# ANTENNAS
# As after the first detailed route: a round of diodes and routing for any
# violation, up to antenna_rounds of them.
# A resumed session routes its round's diodes first (flow/route_session.sh).
set round [route_state]
if {[route_resumed]} {
    route_retrying_access $round
    puts "antenna round $round: [drt::detailed_route_num_drvs] routing violations"
}
set antenna_nets [check_antennas -report_file $flow_out/${prefix}_antennas.rpt]
while {$antenna_nets > 0 && $round < $antenna_rounds} {
    incr round
    set held [repair_antennas_in_fences $diode_master -ratio_margin $antenna_margin]
    check_placement -verbose
    global_connect
    release_cells $held
    route_retrying_access $round
    puts "antenna round $round: [drt::detailed_route_num_drvs] routing violations"
    set antenna_nets [check_antennas -report_file $flow_out/${prefix}_antennas.rpt]
}
puts "antenna violations after routing: $antenna_nets nets"
write_db $flow_out/${prefix}.odb
puts "$prefix antenna: [expr {[clock seconds] - $start_time}] s"
