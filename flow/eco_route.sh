#!/bin/bash
# Route the ECO's changed nets (flow/eco_route.tcl). When the router stops on a pin without
# access point (DRT-1231) or a net that it finds broken (DRT-0206), the pin is added to
# access_pins.txt or the net to broken_nets.txt, and the session runs again from the repaired
# database with that net unrouted as well. Fails after six attempts, or on
# any other error.
set -u
build=$BUILD
log_dir=$build/eco-route
mkdir -p "$log_dir"
rm -f "$build/eco/access_pins.txt" "$build/eco/broken_nets.txt"
touch "$build/eco/access_pins.txt" "$build/eco/broken_nets.txt"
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
    nets=$(grep -o 'checkConnectivity break, net [^ ]*' "$log" | awk '{print $4}')
    if [ -z "$pins" ] && [ -z "$nets" ]; then
        tail -25 "$log"
        echo "== eco-route failed without DRT-1231 or DRT-0206, see $log"
        exit 1
    fi
    if [ -n "$pins" ]; then
        echo "pins without access point: $pins"
        echo "$pins" >> "$build/eco/access_pins.txt"
    fi
    if [ -n "$nets" ]; then
        echo "nets broken after a pass: $nets"
        echo "$nets" >> "$build/eco/broken_nets.txt"
    fi
done
echo "== eco-route: still DRT-1231 after six attempts, see $log_dir"
exit 1
