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

# Release 1.2 is the block for the chip: release 1.0's RTL and testbench with the link-enable and
# register-port patches applied to copies under build/release_1_2 (eco/release_1_2.mk).
make release-1.2-sources > build/ci/sources.log 2>&1 || { cat build/ci/sources.log; echo "FAIL sources"; exit 1; }
echo "PASS sources"
release=(BUILD=build/release_1_2 DESIGN_JSON=eco/design_1_2.json)

# Threads: 4 for the signoff groups and 8 for the flow. The bench branch ends during synthesis, which runs
# on one thread, so the flow to global placement and the checks on it set the time.
# signoff prints SIGNOFF PARTIAL with exit 0 when every check it ran passed.
start rtl signoff run signoff/menkib_srt_1_2.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_rtl
start flow make global-place NUM_CORES=8 "${release[@]}"
finish flow

# The checks judge the legalized copy of the globally placed block.
checked=CHECKED_ODB=build/release_1_2/flow/results/asap7/menkib_srt/base/3_3_place_gp_legal.odb
if [ "$(cat build/ci/flow.status)" = 0 ]; then
    start placed make -j 3 --output-sync=target check-placed "${release[@]}" "$checked"
    start floorplan make check-floorplan "${release[@]}" "$checked"
    start floorplan-bad make check-floorplan-bad "${release[@]}" "$checked"
    start early make signoff-early "${release[@]}" "$checked" EARLY_CONFIG=signoff/menkib_srt_1_2.toml
    finish placed floorplan floorplan-bad early
else
    echo "FAIL placed, floorplan, floorplan-bad, early: no placed block"
    failed=$((failed + 4))
fi
finish rtl

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
