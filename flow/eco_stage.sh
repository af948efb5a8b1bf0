#!/bin/sh
# ECO stage on the routed database: rounds of the ECO steps, each followed by
# its detailed route, antenna rounds and a check of every mode and corner,
# until a round checks clean or the last round has run. Each round begins
# with the core clock balance (flow/eco_clock_balance.tcl), which pads nothing
# where the spread is within its target, then the clock nets over the slew
# limit at ss (clock_slow), then the other steps. The balance must come first,
# on the routed database: after the clock step, the nets that it changed have
# no wires, their estimates read a root's subtree 0.7 ns early, and the pads
# planned on them made that subtree the latest once routed (4.159 ns, run
# planned-tree, second ECO round).
set -e
flow_dir=$(dirname "$0")
rounds=${ECO_ROUNDS:-3}
reroutes=3
steps="clock_typical func_slow func_typical func_fast shift_slow shift_typical shift_fast"
openroad_run="/usr/bin/time -f %e_s_elapsed,_%M_kB_peak openroad -exit -no_init -threads $ROUTE_THREADS -log"
check_threads=4
check_run="/usr/bin/time -f %e_s_elapsed,_%M_kB_peak openroad -exit -no_init -threads $check_threads -log"

# ECO_FIRST_ROUND resumes a stopped stage after its last whole round.
round=${ECO_FIRST_ROUND:-1}
input=$FLOW_OUT/route.odb
if [ "$round" -gt 1 ]; then
    input=$FLOW_OUT/eco$((round - 1)).odb
fi
while [ "$round" -le "$rounds" ]; do
    ECO_ROUND=$round ECO_INPUT=$input ECO_OUTPUT=$FLOW_OUT/eco${round}_clock_balance.odb \
        $openroad_run "$FLOW_OUT/eco${round}_clock_balance.log" "$flow_dir/eco_clock_balance.tcl"
    input=$FLOW_OUT/eco${round}_clock_balance.odb
    ECO_ROUND=$round ECO_STEP=clock_slow ECO_INPUT=$input ECO_OUTPUT=$FLOW_OUT/eco${round}_clock_slow.odb \
        $openroad_run "$FLOW_OUT/eco${round}_clock_slow.log" "$flow_dir/eco.tcl"
    input=$FLOW_OUT/eco${round}_clock_slow.odb
    for step in $steps; do
        ECO_ROUND=$round ECO_STEP=$step ECO_INPUT=$input ECO_OUTPUT=$FLOW_OUT/eco${round}_$step.odb \
            $openroad_run "$FLOW_OUT/eco${round}_$step.log" "$flow_dir/eco.tcl"
        input=$FLOW_OUT/eco${round}_$step.odb
    done
    for corner in slow typical fast; do
        ECO_ROUND=$round ECO_CORNER=$corner ECO_INPUT=$input ECO_OUTPUT=$FLOW_OUT/eco${round}_scan_hold_$corner.odb \
            $openroad_run "$FLOW_OUT/eco${round}_scan_hold_$corner.log" "$flow_dir/eco_scan_hold.tcl"
        input=$FLOW_OUT/eco${round}_scan_hold_$corner.odb
    done
    cp "$input" "$FLOW_OUT/eco${round}_edit.odb"
    ECO_ROUND=$round ECO_ROUTE_STEP=droute "$flow_dir/route_session.sh" "$FLOW_OUT/eco${round}_droute.log" "$flow_dir/eco_route.tcl"
    ECO_ROUND=$round ECO_ROUTE_STEP=antenna "$flow_dir/route_session.sh" "$FLOW_OUT/eco${round}_antenna.log" "$flow_dir/eco_route.tcl"
    input=$FLOW_OUT/eco$round.odb

    # The detailed route can leave a net in pieces and report no violation
    # (phy_rd3_data[3] in run root-split's trial third round, three other
    # port nets in that build's second round). flow/open_nets.py lists the
    # nets whose pins the wires don't all join; their wires are removed and
    # routed again, with the antenna rounds, up to reroutes times.
    open_routed=$FLOW_OUT/eco${round}_open_routed.txt
    pass=0
    while :; do
        rm -f "$open_routed"
        openroad -python -no_init -exit "$flow_dir/open_nets.py" "$input" "$open_routed" \
            > "$FLOW_OUT/eco${round}_open_nets_$pass.log" 2>&1
        echo "round $round, route $pass: $(tail -n 1 "$FLOW_OUT/eco${round}_open_nets_$pass.log")"
        if [ ! -s "$open_routed" ] || [ "$pass" -ge "$reroutes" ]; then
            break
        fi
        pass=$((pass + 1))
        cp "$input" "$FLOW_OUT/eco${round}_reroute${pass}_input.odb"
        ECO_ROUND=$round ECO_ROUTE_STEP=droute ECO_ROUTE_INPUT=$FLOW_OUT/eco${round}_reroute${pass}_input.odb ECO_OPEN_NETS=$open_routed \
            "$flow_dir/route_session.sh" "$FLOW_OUT/eco${round}_reroute${pass}_droute.log" "$flow_dir/eco_route.tcl"
        ECO_ROUND=$round ECO_ROUTE_STEP=antenna \
            "$flow_dir/route_session.sh" "$FLOW_OUT/eco${round}_reroute${pass}_antenna.log" "$flow_dir/eco_route.tcl"
    done

    # The three corners are checked side by side, each in sessions of
    # check_threads threads: extraction, then each mode.
    pids=""
    for corner in slow typical fast; do
        (
            spef=$FLOW_OUT/eco${round}_check_$corner.spef
            rm -f "$spef"
            ECO_INPUT=$input ECO_MODE=func ECO_CORNER=$corner ECO_SPEF=$spef \
                $check_run "$FLOW_OUT/eco${round}_extract_$corner.log" "$flow_dir/eco_check.tcl"
            for mode in func shift; do
                ECO_INPUT=$input ECO_MODE=$mode ECO_CORNER=$corner ECO_SPEF=$spef \
                    $check_run "$FLOW_OUT/eco${round}_check_${mode}_$corner.log" "$flow_dir/eco_check.tcl"
            done
        ) &
        pids="$pids $!"
    done
    for pid in $pids; do
        wait "$pid"
    done
    clean=yes
    for corner in slow typical fast; do
        for mode in func shift; do
            line=$(grep '^eco check ' "$FLOW_OUT/eco${round}_check_${mode}_$corner.log")
            echo "round $round: $line"
            case "$line" in
                *", clean") ;;
                *) clean=no ;;
            esac
        done
    done
    # A net whose wire starts at no pin is open (RCX-0114 in the round's
    # extractions); the next round's detailed route routes it again.
    open_nets=$FLOW_OUT/eco${round}_open_nets.txt
    cat "$FLOW_OUT"/eco${round}_extract_*.log | sed -n 's/.*RCX-0114\] Net [0-9]* \([^ ]*\) does not start.*/\1/p' | sort -u > "$open_nets"
    if [ -s "$open_nets" ]; then
        echo "round $round: $(wc -l < "$open_nets") nets whose wire starts at no pin: $(tr '\n' ' ' < "$open_nets")"
        clean=no
    else
        rm -f "$open_nets"
    fi
    if [ -s "$open_routed" ]; then
        echo "round $round: $(wc -l < "$open_routed") nets still open after $reroutes routes again: $(tr '\n' ' ' < "$open_routed")"
        clean=no
    fi
    if [ "$clean" = yes ]; then
        break
    fi
    round=$((round + 1))
done
cp "$input" "$FLOW_OUT/eco.odb"
