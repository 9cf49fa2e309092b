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

# Function checks from the sources, at both levels
step function        signoff run signoff/mdet.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
step function-mdet3  signoff run signoff/mdet3.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function-mdet3

# Flow through global placement, with its own checks, at both levels
for level in mdet mdet3; do
    step place-$level            make place BLOCK=$level
    step equivalence-$level      make equivalence BLOCK=$level
    step signoff-early-$level    make signoff-early BLOCK=$level
    step check-floorplan-$level  make check-floorplan BLOCK=$level
    step floorplan-fault-$level  make check-floorplan-fault BLOCK=$level
done

# Release 1.0's views rebuilt against their checksums
step release-views        make check-release-views
step release-views-fault  make check-release-views-fault

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
