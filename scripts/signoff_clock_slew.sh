#!/bin/sh
# ============================================================================
# signoff_clock_slew.sh : clock tree slew check in every mode
# ============================================================================

# Each mode is timed in a session of its own, since a session reads one SDC.
mkdir -p "$CHECK_DIR"
failed=""
figures=""
for mode in func shift; do
    log=$CHECK_DIR/clock_slew_$mode.log
    env CHECK_MODE=$mode openroad -no_splash -exit -threads "${CHECK_THREADS:-4}" scripts/signoff_clock_slew.tcl > "$log" 2>&1
    status=$?
    grep -v '^\[' "$log" | grep -v '^MODE '
    line=$(grep "^MODE $mode " "$log" | tail -1)
    if [ $status -ne 0 ] || ! echo "$line" | grep -q "^MODE $mode PASS"; then
        failed="$failed $mode"
    fi
    if [ -z "$line" ]; then
        line="MODE $mode FAIL no verdict in $log"
    fi
    figures="$figures; $mode $(echo "$line" | cut -d' ' -f3-)"
done

if [ -n "$failed" ]; then
    echo "CHECK clock_slew FAIL in$failed$figures"
    exit 1
fi
echo "CHECK clock_slew PASS$figures"
