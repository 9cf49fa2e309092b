#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration steps and their tally
# ============================================================================
# Two groups run side by side: the function checks from the sources, and the
# flow through global placement with release 1.0's views. Each step's log is
# build/ci/NAME.log and its verdict build/ci/NAME.result.
set -u
cd "$(dirname "$0")/.."

rm -rf build/ci
mkdir -p build/ci

step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS $name $((SECONDS - start)) s" > "build/ci/$name.result"
    else
        echo "FAIL $name $((SECONDS - start)) s" > "build/ci/$name.result"
    fi
    cat "build/ci/$name.result"
}

# Function checks from the sources, at both levels, the unit benches, and
# the residual and other gated register properties in simulation and by
# proof, with their faults
function_group() {
    step function              signoff run signoff/mdet.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
    step function-mdet3        signoff run signoff/mdet3.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function-mdet3
    step unit                  make unit
    step residual-proof        make check-residual-proof
    step residual-proof-fault  make check-residual-proof-fault
    step gated-mdet            make check-gated-reads BLOCK=mdet
    step gated-mdet3           make check-gated-reads BLOCK=mdet3
    step gated-fault-mdet3     make check-gated-reads-fault BLOCK=mdet3
    step gated-proof           make check-gated-reads-proof
    step gated-proof-fault     make check-gated-reads-proof-fault
}

# Flow through global placement, with its own checks, at both levels, and
# release 1.0's views rebuilt against their checksums
flow_group() {
    for level in mdet mdet3; do
        step place-$level            make place BLOCK=$level
        step equivalence-$level      make equivalence BLOCK=$level
        step signoff-early-$level    make signoff-early BLOCK=$level
        step check-floorplan-$level  make check-floorplan BLOCK=$level
        step floorplan-fault-$level  make check-floorplan-fault BLOCK=$level
    done
    step release-views        make check-release-views
    step release-views-fault  make check-release-views-fault
}

function_group &
function_pid=$!
flow_group &
flow_pid=$!
wait $function_pid $flow_pid

passed=0
failed=0
for result in build/ci/*.result; do
    name=$(basename "$result" .result)
    if grep -q '^PASS ' "$result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "=== $name"
        tail -40 "build/ci/$name.log"
    fi
done
expected=22
echo "$passed passed, $failed failed, of $expected steps"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
