#!/bin/sh
# ============================================================================
# check_residual.sh : residual read/write property over the top bench
# ============================================================================
set -eu

# Design file and scratch folder
design=$1
work=$2

# A fault run gives a patched copy of rtl/.
rtl=${3:-rtl}

# Simulator build command, from tools/tools.mk
if test -z "${VERILATE:-}"; then
    echo "RESIDUAL FAIL no simulator build command in VERILATE"
    exit 1
fi

mkdir -p "$work"

# Sources and runs of the level
eval "$(python3 - "$design" "$rtl" <<'PY'
import json, sys
d = json.load(open(sys.argv[1]))
rtl = sys.argv[2]
files = [f.replace("rtl/", rtl + "/", 1) for f in d["files"]]
print("files='%s'" % " ".join(files + ["rtl/models/fakeram7_64x256.v"] + d["bench"]["files"]))
print("defines='%s'" % " ".join("+define+" + x for x in d.get("defines", [])))
print("runs='%s'" % " ".join(d["bench"]["plusargs"]))
print("lanes=%d" % (3 if "MDET3" in d.get("defines", []) else 2))
PY
)"

# Top bench with the check bound to every enumerator
$VERILATE --timescale 1ns/1ps \
    $defines --top-module mdet_tb -Mdir "$work/obj" \
    $files tb/models/ICGx2_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v \
    tests/unit/enum_residual_check.sv > "$work/build.log" 2>&1 \
    || { echo "RESIDUAL FAIL the bench did not build ($work/build.log)"; exit 1; }

# Runs
failed=0
reads=0
writes=0
for run in $runs; do
    name=${run#+test=}
    log=$work/$name.log
    "$work/obj/Vmdet_tb" "$run" > "$log" 2>&1 || true

    # One report per lane, PASS or IDLE
    judged=$(grep -c '^RESIDUAL CHECK \(PASS\|IDLE\) .* reads in a write cycle$' "$log" || true)
    summary=$(grep '^RESIDUAL CHECK .* reads in a write cycle$' "$log" | sed 's/^RESIDUAL CHECK \([A-Z]*\) .*: \([0-9]*\) reads, \([0-9]*\) residual writes, \([0-9]*\) .*/\1 \2\/\3\/\4/' | tr '\n' ' ')
    if grep -q '^BENCH PASS' "$log" && test "$judged" -eq "$lanes" && ! grep -q '^RESIDUAL CHECK FAIL' "$log"; then
        echo "RESIDUAL $name pass (reads/writes/reads in a write cycle by lane: $summary)"
    else
        echo "RESIDUAL $name FAIL ($log) $summary"
        failed=1
    fi

    # Totals
    reads=$((reads + $(awk '/^RESIDUAL CHECK .* reads in a write cycle$/{n += $(NF-10)} END{print n+0}' "$log")))
    writes=$((writes + $(awk '/^RESIDUAL CHECK .* reads in a write cycle$/{n += $(NF-8)} END{print n+0}' "$log")))
done

# Verdict
# Reads and writes must be seen over all runs, or the check never fired.
if test $failed -eq 0 && test $reads -gt 0 && test $writes -gt 0; then
    echo "RESIDUAL PASS $lanes lanes: $reads residual reads and $writes residual writes, none in the same set and cycle"
    exit 0
fi
echo "RESIDUAL FAIL $lanes lanes: $reads reads and $writes writes over all runs"
exit 1
