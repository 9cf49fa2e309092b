#!/bin/sh
# ============================================================================
# check_log.sh : fail a stage whose constraints named missing objects
# ============================================================================

log=$1
if [ ! -f "$log" ]; then
    echo "FAIL no log $log"
    exit 1
fi
if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing|no .* matched)' "$log"; then
    echo "FAIL constraints name objects that do not exist ($log)"
    exit 1
fi
