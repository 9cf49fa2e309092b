#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration steps and their tally
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        tail -40 "build/ci/$name.log"
    fi
}

# function checks from the sources
step function  signoff run signoff/mdet.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# flow through global placement, with its own checks
step place            make place
step equivalence      make equivalence
step signoff-early    make signoff-early
step check-floorplan  make check-floorplan
step floorplan-fault  make check-floorplan-fault

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
