#!/bin/bash
# Hold touch-up rounds on the routed layout
#
# Each round extracts the layout that the last one routed, times it in mission and capture
# mode (flow/eco_touchup.tcl) and repairs hold where it is under the threshold, then routes
# the changed nets (flow/eco_route.sh) in a folder of its own below the last round's. A
# round that changes nothing ends the loop, so the last figures are always those of an
# extracted, routed layout. The third round only times. The layout that the loop ends on
# goes to touchup/nlm.odb.
set -eu
openroad="openroad -no_init -exit -threads $THREADS"
top=$BUILD/touchup
base=$BUILD
rm -rf "$top/$DESIGN.odb" "$top/touchup"
for round in 1 2 3; do
    folder=$base/touchup
    mkdir -p "$folder/eco" "$folder/reports"
    echo "== touch-up round $round in $folder"
    start=$(date +%s)
    if ! EXTRACT_ODB=$base/eco/$DESIGN.odb EXTRACT_SPEF=$folder/eco/routed.spef \
        $openroad flow/extract.tcl > "$folder/extract.log" 2>&1; then
        tail -20 "$folder/extract.log"; echo "== touch-up extraction failed, see $folder/extract.log"; exit 1
    fi
    repair=$([ "$round" -lt 3 ] && echo 1 || echo 0)
    for mode in func capture; do
        if ! BUILD=$base TOUCHUP_MODE=$mode TOUCHUP_REPAIR=$repair TOUCHUP_ROUND=$round \
            $openroad flow/eco_touchup.tcl > "$folder/$mode.log" 2>&1; then
            tail -20 "$folder/$mode.log"; echo "== touch-up $mode session failed, see $folder/$mode.log"; exit 1
        fi
    done
    echo "touch-up round $round timing $(( $(date +%s) - start )) s"
    if ! grep -q . "$folder/eco/changed_nets.txt"; then
        echo "touch-up round $round changed nothing"
        break
    fi
    BUILD=$folder flow/eco_route.sh
    base=$folder
done

# Gather the rounds' summaries in the first round's report
folder=$top/touchup
while [ -f "$folder/reports/eco_summary.rpt" ]; do
    cat "$folder/reports/eco_summary.rpt" >> "$top/reports/eco_summary.rpt"
    folder=$folder/touchup
done
cp "$base/eco/$DESIGN.odb" "$top/$DESIGN.odb"
echo "touch-up: $round rounds, layout of $base/eco"
