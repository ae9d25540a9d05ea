#!/usr/bin/env bash
# Usage: scripts/ci.sh  (from the project's root, as make ci calls it)
set -euo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
logs=build/ci
mkdir -p "$logs"
levels="tdi_slice dose_corrector tdi_feeder"
passed=0
failed=0

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - started)) s), last lines of $logs/$name.log:"
        tail -n 20 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# signoff exits 0 on PARTIAL, so the verdict line is read as well
signoff_step() {
    local log=$1
    shift
    signoff "$@" > "$log" 2>&1 || { cat "$log"; return 1; }
    cat "$log"
    grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)' "$log"
}

# a bad input must make the floorplan check fail on the named item
fails_on() {
    local item=$1
    shift
    local log
    log="$logs/fails_on_$item.txt"
    if env "$@" openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl > "$log" 2>&1; then
        cat "$log"
        echo "the check passed a bad input"
        return 1
    fi
    cat "$log"
    grep -q "^FAIL  $item " "$log"
}

# a check that must fail on its bad input
must_fail() {
    if "$@"; then
        echo "the check passed a bad input"
        return 1
    fi
}

finished() {
    local status=0
    wait "$1" || status=$?
    cat "$2"
    return "$status"
}

bad_database() {
    GOOD=build/tdi_slice/3_gpl.odb BAD=build/ci/bad_slice.odb \
        openroad -exit -no_init tests/cases/floorplan_bad_slice.tcl
}

# release 1.2's RTL for the base builds, made once ahead of the two builds
# below, which would both write it
step base-rtl make build/base_rtl/rtl.sha1

# builds, in the background while the bench runs
make ci-flow > "$logs/ci-flow.out" 2>&1 &
flow_job=$!
make build/dose_corrector/1_synth.v build/tdi_feeder/1_synth.v build/tdi_feeder/7_synth.v > "$logs/synth.out" 2>&1 &
synth_job=$!

# sources, bench, coverage and mutants
for level in $levels; do
    step "signoff-$level" signoff_step "$logs/signoff-$level.txt" \
        run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j 4 --out "build/signoff_ci/$level"
done

# flow through global placement of the slice, synthesis of the others
step ci-flow finished "$flow_job" "$logs/ci-flow.out"
step synth finished "$synth_job" "$logs/synth.out"

# constraints on every level
step early-tdi_slice signoff_step "$logs/early-tdi_slice.txt" \
    run signoff/tdi_slice.toml --early build/tdi_slice/3_gpl.odb -j 4 --out build/signoff_ci/tdi_slice.early
step early-dose_corrector signoff_step "$logs/early-dose_corrector.txt" \
    run signoff/dose_corrector.toml --early build/dose_corrector/1_synth.v -j 4 --out build/signoff_ci/dose_corrector.early
# CI builds no partition views, so the top is judged on its own paths whatever an earlier run left in build/
step early-tdi_feeder signoff_step "$logs/early-tdi_feeder.txt" \
    run signoff/tdi_feeder.toml --early build/tdi_feeder/7_synth.v -D slice=build/ci/no_views -D corrector=build/ci/no_views \
    -j 4 --out build/signoff_ci/tdi_feeder.early

# reset assertion reaches functional flops only through plain stages
step reset-assertion env NETLIST=build/tdi_feeder/1_synth.v sta -no_init -exit scripts/reset_assertion.tcl
step reset-assertion-bad-case must_fail env NETLIST=tests/cases/reset_assertion_direct.v TOP=reset_assertion_direct \
    sta -no_init -exit scripts/reset_assertion.tcl

# floorplan and scan, and the check's own bad inputs
step floorplan-tdi_slice env LEVEL=tdi_slice DB=build/tdi_slice/3_gpl.odb \
    openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl
step floorplan-wrong-layer fails_on signal_layers LEVEL=tdi_slice DB=build/tdi_slice/3_gpl.odb \
    SETTINGS=tests/cases/floorplan_wrong_layer.tcl
step floorplan-bad-database bad_database
step floorplan-bad-orientation fails_on macro_orientation LEVEL=tdi_slice DB=build/ci/bad_slice.odb
step floorplan-bad-pin-order fails_on pin_order LEVEL=tdi_slice DB=build/ci/bad_slice.odb
step floorplan-open-chain fails_on scan_chains LEVEL=tdi_slice DB=build/ci/bad_slice.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
