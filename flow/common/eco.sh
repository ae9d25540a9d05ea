#!/bin/bash
# Usage: LEVEL=... SDC_FILE=... THREADS=... [ECO_MODES="func shift"] flow/common/eco.sh
# Hold repair on the routed level in each mode in turn, each on the
# parasitics extracted from the layout before it.
# eco_hold.tcl clears the nets whose wires are cut on their own pins, on
# which the detailed route stopped with DRT-1231. Should a pass still stop
# with DRT-1231, the net named in the error loses its wires as well, the
# pass starts again, and eco_attempts.log records it.
set -o pipefail
logs=build/$LEVEL/logs

eco_pass() {
    local mode=$1 stage_in=$2 stage_out=$3 sdc=$4
    STAGE=$stage_in openroad -no_init -exit flow/common/extract.tcl > $logs/extract_$stage_in.log 2>&1 || return 1
    local critical=build/$LEVEL/$stage_out.critical.txt
    rm -f $critical
    if [ $mode != func ]; then
        CORNER=both STAGE_IN=$stage_in SDC_FILE=$SDC_FILE CRITICAL_FILE=$critical \
            openroad -no_init -exit flow/common/eco_critical.tcl > $logs/critical_$stage_out.log 2>&1 || return 1
    fi
    local extra_pins="" attempt
    rm -f $logs/eco_${stage_out}_attempt_*.log
    for attempt in 1 2 3 4 5 6; do
        if CORNER=both MODE=$mode STAGE_IN=$stage_in STAGE_OUT=$stage_out SDC_FILE=$sdc \
            ECO_EXTRA_PINS="$extra_pins" CRITICAL_FILE=$critical openroad -no_init -exit flow/common/eco_hold.tcl \
            > $logs/eco_$stage_out.log 2>&1; then
            return 0
        fi
        local pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $logs/eco_$stage_out.log | head -1)
        if [ -z "$pin" ]; then
            echo "eco: the $mode pass stopped without DRT-1231, see $logs/eco_$stage_out.log" >&2
            return 1
        fi
        echo "eco: $mode attempt $attempt stopped on $pin" >> $logs/eco_attempts.log
        mv $logs/eco_$stage_out.log $logs/eco_${stage_out}_attempt_$attempt.log
        extra_pins="$extra_pins $pin"
    done
    echo "eco: no clean route of the $mode pass after $attempt attempts" >&2
    return 1
}

stage=5_route
pass=1
for mode in ${ECO_MODES:-func}; do
    sdc=constraints/$LEVEL.$mode.sdc
    [ $mode = func ] && sdc=$SDC_FILE
    eco_pass $mode $stage 5_eco_${pass}_$mode $sdc || exit 1
    stage=5_eco_${pass}_$mode
    pass=$((pass + 1))
done
cp build/$LEVEL/$stage.odb build/$LEVEL/5_eco.odb
