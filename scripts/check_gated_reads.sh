#!/bin/sh
# ============================================================================
# check_gated_reads.sh : gated register read/write properties over the top bench
# ============================================================================
set -eu

# Design file and scratch folder
design=$1
work=$2

# A fault run gives a patched copy of rtl/.
rtl=${3:-rtl}

# Simulator build command, from tools/tools.mk
if test -z "${VERILATE:-}"; then
    echo "GATED FAIL no simulator build command in VERILATE"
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

# Top bench with the four checks bound
checks="tests/unit/enum_residual_check.sv tests/unit/lane_vector_check.sv tests/unit/lane_column_check.sv tests/unit/resid_queue_check.sv"

$VERILATE --timescale 1ns/1ps \
    $defines --top-module mdet_tb -Mdir "$work/obj" \
    $files tb/models/ICGx2_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v \
    $checks > "$work/build.log" 2>&1 \
    || { echo "GATED FAIL the bench did not build ($work/build.log)"; exit 1; }

# One line per check instance and run: kind, run, instance, verdict, reads,
# writes, reads in a write cycle, reads in the next cycle, and the vector's
# loads into a busy slot or the column's discarded level-0 products
counts=$work/counts.txt
: > "$counts"
failed=0

for run in $runs; do
    name=${run#+test=}
    log=$work/$name.log
    "$work/obj/Vmdet_tb" "$run" > "$log" 2>&1 || true

    awk -v run="$name" '
        /^(RESIDUAL|VECTOR|COLUMN|QUEUE) CHECK (PASS|IDLE|FAIL) .*: [0-9]+ reads, [0-9]+ [a-z]+ writes, [0-9]+ reads in a write cycle/ {
            split($0, part, ": ")
            split(part[2], number, /[^0-9]+/)
            print $1, run, $4, $3, number[1], number[2], number[3], number[4] + 0, number[5] + 0
        }' "$log" >> "$counts"

    verdict=pass
    grep -q '^BENCH PASS' "$log" || verdict=FAIL
    grep -q '^[A-Z]* CHECK FAIL' "$log" && verdict=FAIL
    for kind in RESIDUAL VECTOR COLUMN QUEUE; do
        expected=$lanes
        test $kind = QUEUE && expected=$((2 * lanes))
        judged=$(awk -v kind=$kind -v run="$name" '$1 == kind && $2 == run' "$counts" | wc -l)
        test "$judged" -eq "$expected" || { verdict=FAIL; echo "GATED $name $kind reported by $judged of $expected instances"; }
    done
    test $verdict = pass || failed=1

    summary=$(awk -v run="$name" '$2 == run { r[$1] += $5; w[$1] += $6; v[$1] += $7 }
        END { printf "residual %d/%d/%d, vector %d/%d/%d, column %d/%d/%d, queue %d/%d/%d",
              r["RESIDUAL"], w["RESIDUAL"], v["RESIDUAL"], r["VECTOR"], w["VECTOR"], v["VECTOR"],
              r["COLUMN"], w["COLUMN"], v["COLUMN"], r["QUEUE"], w["QUEUE"], v["QUEUE"] }' "$counts")
    if test $verdict = pass; then
        echo "GATED $name pass (reads/writes/reads in a write cycle: $summary)"
    else
        echo "GATED $name FAIL ($log) $summary"
    fi
done

# Each property over all runs: no FAIL line, and reads and writes at every
# instance
for kind in RESIDUAL VECTOR COLUMN QUEUE; do
    set -- $(awk -v kind=$kind '$1 == kind { r += $5; w += $6; v += $7; n += $8; x += $9; if ($4 == "FAIL") f++ }
        END { printf "%d %d %d %d %d %d", r, w, v, n, x, f }' "$counts")
    unused=$(awk -v kind=$kind '$1 == kind { r[$3] += $5; w[$3] += $6 }
        END { for (i in r) if (r[i] == 0 || w[i] == 0) n++; print n + 0 }' "$counts")
    case $kind in
        RESIDUAL) extra="" ;;
        VECTOR)   extra=" ($4 in the next cycle, $5 loads into a busy slot)" ;;
        COLUMN)   extra=" ($4 in the next cycle, $5 discarded level-0 products)" ;;
        QUEUE)    extra=" ($4 in the next cycle)" ;;
    esac
    if test "$6" -eq 0 && test "$unused" -eq 0 && test "$1" -gt 0 && test "$2" -gt 0; then
        echo "GATED $kind PASS $lanes lanes: $1 reads and $2 writes over all runs, none in a write cycle$extra"
    else
        echo "GATED $kind FAIL $lanes lanes: $1 reads and $2 writes over all runs, $3 in a write cycle$extra, $6 failing reports, $unused instances without reads or writes"
        failed=1
    fi
done

if test "$failed" -eq 0; then
    echo "GATED PASS all runs and all four properties"
    exit 0
fi
echo "GATED FAIL"
exit 1
