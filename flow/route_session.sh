#!/bin/sh
# route_session.sh LOG SCRIPT
# Runs an OpenROAD script that routes (detailed route and antenna rounds),
# each attempt in a new session. A detailed route that stops on a pin without
# an access point (DRT-1231) leaves the router's state behind in its session:
# a second route there started from the stopped one's violations and never
# cleared them (1,541 and 4,946 left, run planned-tree). So the script frees
# the pin's net, writes the database beside the log and exits with status 3
# (route_retrying_access in flow/antenna.tcl), and the next attempt starts
# from that database in a new session. At most four attempts.
set -e
log=$1
script=$2
resume=${log%.log}_resume.odb
rm -f "$resume" "$resume.state"
attempt=1
while :; do
    status=0
    ROUTE_RESUME=$resume /usr/bin/time -f '%e s elapsed, %M kB peak' \
        openroad -exit -no_init -threads "$ROUTE_THREADS" -log "$log" "$script" || status=$?
    if [ "$status" -ne 3 ] || [ "$attempt" -ge 4 ]; then
        break
    fi
    mv "$log" "${log%.log}_attempt$attempt.log"
    echo "route session: attempt $attempt stopped on a pin without access; a new session resumes from $resume"
    attempt=$((attempt + 1))
done
rm -f "$resume" "$resume.state"
exit "$status"
