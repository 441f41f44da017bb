#!/usr/bin/env bash
# Landing checks, one line each, then a count.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status

# Each step runs in the background and leaves its exit status beside its log.
start() {
    local name=$1
    shift
    echo "== $name: $*"
    ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status" ) &
}

passed=0
failed=0

finish() {
    wait
    local name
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

# The bench checks and the flow to placement run side by side, then the checks on the placed block.
# signoff prints SIGNOFF PARTIAL with exit 0 when every check it ran passed.
start rtl signoff run signoff/menkib_srt.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_rtl
start flow make place
finish rtl flow

if [ "$(cat build/ci/flow.status)" = 0 ]; then
    start placed make check-placed
    start floorplan make check-floorplan
    start floorplan-bad make check-floorplan-bad
    start early make signoff-early
    finish placed floorplan floorplan-bad early
else
    echo "FAIL placed, floorplan, floorplan-bad, early: no placed block"
    failed=$((failed + 4))
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
