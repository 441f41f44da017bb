#!/usr/bin/env bash
# Landing checks, one line each, then a count.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status

# Each step runs in the background and leaves its exit status beside its log.
declare -A step_pid
start() {
    local name=$1
    shift
    echo "== $name: $*"
    ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status" ) &
    step_pid[$name]=$!
}

passed=0
failed=0

finish() {
    local name
    for name in "$@"; do
        wait "${step_pid[$name]}"
    done
    for name in "$@"; do
        if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = 0 ]; then
            echo "PASS $name"
            passed=$((passed + 1))
        else
            tail -40 "build/ci/$name.log"
            echo "FAIL $name (log build/ci/$name.log)"
            failed=$((failed + 1))
        fi
    done
}

# Threads: 4 for the signoff groups and 8 for the flow. The bench branch ends during synthesis, which runs
# on one thread, so the flow to global placement and the checks on it set the time.
# signoff prints SIGNOFF PARTIAL with exit 0 when every check it ran passed.
start rtl signoff run signoff/menkib_srt.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_rtl
start flow make global-place NUM_CORES=8

# Release 1.1: the link-enable patches applied to copies, the route stage's violation count on its
# test reports, and the bench on the patched RTL
start link-enable bash -c "make link-enable-sources && make link-enable-touch-bad && signoff run signoff/menkib_srt_link_enable.toml \
    --only lock,design,bench -j 2 --out build/ci/signoff_link_enable"
finish flow

# The checks judge the legalized copy of the globally placed block.
checked=CHECKED_ODB=build/flow/results/asap7/menkib_srt/base/3_3_place_gp_legal.odb
if [ "$(cat build/ci/flow.status)" = 0 ]; then
    start placed make -j 3 --output-sync=target check-placed "$checked"
    start floorplan make check-floorplan "$checked"
    start floorplan-bad make check-floorplan-bad "$checked"
    start early make signoff-early "$checked"
    finish placed floorplan floorplan-bad early
else
    echo "FAIL placed, floorplan, floorplan-bad, early: no placed block"
    failed=$((failed + 4))
fi
finish rtl link-enable

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
