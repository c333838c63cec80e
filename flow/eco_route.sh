#!/bin/bash
# Route the ECO's changed nets (flow/eco_route.tcl). When the router stops on a pin without
# access point (DRT-1231), the pin is added to access_pins.txt and the session runs again from
# the repaired database, with that pin's net unrouted as well. Fails after six attempts, or on
# any other error.
set -u
build=$BUILD
log_dir=$build/eco-route
mkdir -p "$log_dir"
rm -f "$build/eco/access_pins.txt"
touch "$build/eco/access_pins.txt"
start=$(date +%s)
for attempt in 1 2 3 4 5 6; do
    log=$log_dir/eco-route-$attempt.log
    echo "== eco-route attempt $attempt"
    if openroad -no_init -exit -threads "$THREADS" flow/eco_route.tcl > "$log" 2>&1; then
        cp "$log" "$log_dir/eco-route.log"
        echo "eco-route $(( $(date +%s) - start )) s, $attempt attempts" | tee "$log_dir/runtime.txt"
        exit 0
    fi
    pins=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | awk '{print $3}')
    if [ -z "$pins" ]; then
        tail -25 "$log"
        echo "== eco-route failed without DRT-1231, see $log"
        exit 1
    fi
    echo "pins without access point: $pins"
    echo "$pins" >> "$build/eco/access_pins.txt"
done
echo "== eco-route: still DRT-1231 after six attempts, see $log_dir"
exit 1
