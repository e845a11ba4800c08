#!/bin/bash
# The clock leaf reroute (flow/eco_route.tcl), started again while a pin without an access point stops the detailed
# router (DRT-1231). Each attempt is a session of its own on the ECO database, since a stopped route leaves the kept
# nets without their wires in its session, and the nets of the pins that stopped earlier attempts are routed too.
set -eo pipefail
build=build/dcoh
attempts=4
: > $build/eco_route_extra.txt
for attempt in $(seq 1 $attempts); do
    log=$build/eco_route_$attempt.log
    if ${OPENROAD:-openroad -no_init -exit} flow/eco_route.tcl > $log 2>&1; then
        cat $log
        exit 0
    fi
    pins=$(grep -oE 'Pin \S+ does not have access point' $log | awk '{print $2}' | sort -u)
    if [ -z "$pins" ]; then
        tail -n 30 $log
        echo "eco_route: attempt $attempt failed without a pin to add"
        exit 1
    fi
    echo "eco_route: attempt $attempt stopped on $(echo "$pins" | wc -l) pins without access points"
    ECO_ROUTE_PINS="$pins" ${OPENROAD:-openroad -no_init -exit} flow/eco_route.tcl 2>&1 | sed -n 's/^NET //p' \
        >> $build/eco_route_extra.txt
    sort -u -o $build/eco_route_extra.txt $build/eco_route_extra.txt
done
echo "eco_route: $attempts attempts stopped on pins without access points"
exit 1
