# CORE TRUNK ON THE CLOCK LAYERS, for the ECO stage's detailed route
# The router keeps a clock net on met3 and met4 only where those layers have
# room, and where the trunk leaves the mux both are full (run trunk-route).
# The global-route stage therefore routes the trunk nets alone at its end. An
# ECO step that changes a trunk net's pins routes it again incrementally among
# every other net, which can send it back to met1 and met2, and so does a
# pass of its own on the routed database, whose signal wires the router reads
# as obstructions once their nets are set aside (on run trunk-route's routed
# trial, three trunk nets routed so took 2,003 um of met1 guides). Before the
# ECO's detailed route, the trunk nets left without wires are therefore routed
# alone in a scratch session that drops every wire first, and their guides
# are copied back; the detailed router then makes room for them among the
# routed signal wires.
#
set trunk_route_dir [file dirname [file normalize [info script]]]

# A trunk net is a clock net of the core tree above the leaves: driven by the
# mux, a root, branch, relay, feed, pad or tap.
proc core_trunk_net {net} {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        return 0
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    if {[llength $drivers] != 1} {
        return 0
    }
    return [regexp {^(core_clk_(root|branch|relay|feed|pad|tap)_\d+|u_core_clk_mux/u_cell.*)$} [lindex $drivers 0]]
}

# Guide length by layer, in um, over a list of nets.
proc guide_lengths {nets} {
    set dbu [[ord::get_db_block] getDefUnits]
    set lengths [dict create]
    foreach net $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) / $dbu}]
        }
    }
    return [lsort -stride 2 -index 0 $lengths]
}

# One global route of the given nets alone: every other net that is not
# special already is set special for the pass and cleared after it. Fails if
# any other net's guide count changes.
proc route_alone {nets label} {
    set chosen [dict create]
    foreach net $nets {
        dict set chosen [$net getName] 1
    }
    set set_aside {}
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $chosen [$net getName]] && ![$net isSpecial]} {
            $net setSpecial
            lappend set_aside $net
        }
    }
    set kept [tcl::mathop::+ 0 {*}[lmap net $set_aside {llength [$net getGuides]}]]
    puts "$label: [llength $nets] nets, guides by layer (um) before: [guide_lengths $nets]"
    if {[llength $nets]} {
        foreach {layer adjustment} $::route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -verbose
    }
    foreach net $set_aside {
        $net clearSpecial
    }
    puts "$label: guides by layer (um) after: [guide_lengths $nets]"
    set after [tcl::mathop::+ 0 {*}[lmap net $set_aside {llength [$net getGuides]}]]
    if {$after != $kept} {
        error "$label: the pass changed the other nets' guides: $kept before, $after after"
    }
}

# The guides of the given nets, one line each: net, layer, via layer, box,
# and the flags for congestion, for a pin's guide and for a jumper. The pin
# flag must come back with the guide: without it, a later incremental global
# route finds no segment at the pin and stops (GRT-0703, second ECO round of
# run trunk-route).
proc write_guides_of {nets path} {
    set file [open $path w]
    foreach net $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            puts $file [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
                [$guide isConnectedToTerm] [$guide isJumper]]
        }
    }
    close $file
}

# Routes the given nets alone in a scratch session on database db, in which
# every wire is dropped first, and replaces their guides in this session by
# the scratch session's.
proc route_apart {db nets label} {
    set tag [string map {" " _} $label]
    set guide_file $::flow_out/$tag.guides
    file delete $guide_file
    if {![llength $nets]} {
        puts "$label: none"
        return
    }
    set names [lmap net $nets {$net getName}]
    set body [join [list \
        [list source $::trunk_route_dir/settings.tcl] \
        [list source $::trunk_route_dir/trunk_route.tcl] \
        [list read_db $db] \
        read_timing_views \
        {set ::clock_tree_built 1} \
        read_constraints \
        {foreach net [[ord::get_db_block] getNets] {if {[$net getWire] ne "NULL"} {odb::dbWire_destroy [$net getWire]}}} \
        [list set names $names] \
        [list set label $label] \
        [list set guide_file $guide_file] \
        {set nets [lmap name $names {[ord::get_db_block] findNet $name}]} \
        {route_alone $nets $label} \
        {write_guides_of $nets $guide_file}] \n]
    set scratch [join [list [list set body $body] {if {[catch $body message]} {puts "scratch session failed: $message"; exit 1}}] \n]
    exec openroad -no_init -exit -threads [ord::thread_count] << $scratch > $::flow_out/$tag.log 2>@1
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    foreach net $nets {
        $net clearGuides
    }
    set file [open $guide_file]
    set lines [split [string trim [read $file]] \n]
    close $file
    set routed [dict create]
    foreach line $lines {
        lassign $line name layer via_layer x0 y0 x1 y1 congested at_pin jumper
        dict set routed $name 1
        set guide [odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] [$tech findLayer $via_layer] \
            [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsConnectedToTerm $at_pin
        $guide setIsJumper $jumper
    }
    if {[dict size $routed] != [llength $nets]} {
        error "$label: the scratch session gave guides for [dict size $routed] of [llength $nets] nets ($::flow_out/$tag.log)"
    }
    puts "$label: [llength $lines] guides copied back; by layer (um): [guide_lengths $nets]"
}
