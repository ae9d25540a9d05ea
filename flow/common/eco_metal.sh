#!/bin/bash
# Usage: LEVEL=... STAGE_IN=... STAGE_OUT=... CHANGE_FILE=... SDC_FILE=... THREADS=... flow/common/eco_metal.sh
# The metal-only change, run again with the net of the named pin routed
# afresh too whenever the detailed route stops with DRT-1231.
set -o pipefail
logs=build/$LEVEL/logs
pins=""
rm -f $logs/eco_metal_attempt_*.log
for attempt in 1 2 3 4; do
    if PINS_AGAIN="$pins" openroad -no_init -exit flow/common/eco_metal.tcl > $logs/eco_metal.log 2>&1; then
        grep '^change:' $logs/eco_metal.log
        exit 0
    fi
    pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $logs/eco_metal.log | head -1)
    if [ -z "$pin" ]; then
        echo "eco_metal: stopped without DRT-1231, see $logs/eco_metal.log" >&2
        exit 1
    fi
    echo "eco_metal: attempt $attempt stopped on $pin" | tee -a $logs/eco_metal_attempts.log
    mv $logs/eco_metal.log $logs/eco_metal_attempt_$attempt.log
    pins="$pins $pin"
done
echo "eco_metal: no clean route after $attempt attempts" >&2
exit 1
