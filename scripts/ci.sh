#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
placed=build/orfs/results/asap7/hai/base/3_3_place_gp.odb
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# signoff exits 0 on PARTIAL and OPEN, 1 on FAIL, 2 on a configuration it can't read
step function signoff run signoff/hai.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j "$jobs"
step fourstate make --no-print-directory check-fourstate
step flow make --no-print-directory ci-flow
step early signoff run signoff/hai.toml --early "$placed" --out build/signoff/ci_early -j "$jobs"
step floorplan make --no-print-directory check-floorplan PLACED_DATABASE="$placed" SCAN_STITCHED=1

echo "ci:$failures"
echo "CI: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
