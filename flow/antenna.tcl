# Antenna repair puts each diode beside the gate that it protects and
# legalizes it at once. A diode for a gate in a lane fence belongs to no
# group, so that legalization pushed it out of the lane band, up to 70 um
# from its gate, and each later round added another. The fences are lifted
# for the repair and rebuilt after it, and every diode inside a fence joins
# that fence. The other cells are held firm meanwhile: free to move, they
# drifted across the lifted fence lines, and bringing them back moved
# 200 mm of cells (5% more wire). They are returned, and released with
# release_cells only after the incremental global route, since the router
# takes every released cell for a moved one and routes the whole design
# again, without regard to antennas (943 nets over their ratio).
proc repair_antennas_in_fences {diode_master args} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {[llength $groups] != 1} {
            continue
        }
        set group [lindex $groups 0]
        set box [lindex [$region getBoundaries] 0]
        lappend fences [list [$region getName] [$group getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$group getInsts]]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }

    repair_antennas $diode_master {*}$args

    set diodes [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $diode_master ? $inst : [continue]}
    }]
    set fenced 0
    foreach fence $fences {
        lassign $fence region_name group_name x0 y0 x1 y1 members
        set region [odb::dbRegion_create $block $region_name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region $group_name]
        foreach inst $members {
            $group addInst $inst
        }
        foreach inst $diodes {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$inst getGroup] eq "NULL" && $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr fenced
            }
        }
    }
    puts "antenna diodes: [llength $diodes], $fenced of them in a lane fence"
    return $held
}

proc release_cells {cells} {
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
}

# DETAILED ROUTE THAT MENDS A PIN WITHOUT ACCESS
# Detailed routing after new cells can stop on a pin without an access point
# (DRT-1231), on a net that the change never touched (run planned-tree:
# u_lane8/read_pointer[1], whose neighbours had not changed). The error
# carries only its number, so the messages are captured, and the net of each
# pin named there loses its wires. The route must then run again in a new
# session: run again in the same one, it started from the stopped route's
# violations and never cleared them. So the database is written to
# ROUTE_RESUME with the caller's state, and the session exits with status 3
# for flow/route_session.sh to start the next one. A script that routes reads
# its database through route_input, which gives the resumed one when there is
# one, and the state saved with it through route_state.
proc route_input {db} {
    if {[info exists ::env(ROUTE_RESUME)] && [file exists $::env(ROUTE_RESUME)]} {
        puts "resumed from $::env(ROUTE_RESUME), after a route stopped on a pin without access"
        return $::env(ROUTE_RESUME)
    }
    return $db
}

proc route_resumed {} {
    return [expr {[info exists ::env(ROUTE_RESUME)] && [file exists $::env(ROUTE_RESUME)]}]
}

proc route_state {} {
    if {![route_resumed]} {
        return 0
    }
    set state_file [open $::env(ROUTE_RESUME).state]
    set state [string trim [read $state_file]]
    close $state_file
    return $state
}

proc route_retrying_access {state} {
    set block [ord::get_db_block]
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$::route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    if {![string match *1231* $message]} {
        error $message
    }
    set mended 0
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
            continue
        }
        puts "wires removed: [[$iterm getNet] getName], for $pin"
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr mended
    }
    if {!$mended} {
        error "detailed route stopped on a pin without access, and no net could be freed: $message"
    }
    if {![info exists ::env(ROUTE_RESUME)]} {
        error "detailed route stopped on a pin without access, outside flow/route_session.sh: $message"
    }
    write_db $::env(ROUTE_RESUME)
    set state_file [open $::env(ROUTE_RESUME).state w]
    puts $state_file $state
    close $state_file
    puts "route stopped on a pin without access: database written to $::env(ROUTE_RESUME) for a new session"
    exit 3
}
