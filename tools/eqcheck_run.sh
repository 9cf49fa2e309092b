#!/bin/sh
# ============================================================================
# eqcheck_run.sh : eqcheck of a layout stage against the RTL
# ============================================================================
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below.

set -e
folder=$1
stage=$2
synth=$3
block=$4
threads=$5
lanes=$6
shift 6

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for tag in LVT SLVT; do
    libs="$libs $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib"
    libs="$libs $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz"
done

rm -rf "$folder"
mkdir -p "$folder/in"
work=$(realpath "$folder")
cp -r "$synth/stages" "$work/in/stages"

# Reference
# The scan outputs are tied low in the RTL and rewired in the layout.
lib_flags=""
for lib in $libs $lib_dir/fakeram7_64x256.lib; do
    lib_flags="$lib_flags --lib $lib"
done
# The level's defines (EQ_DEFINES) give the top's name and size.
define_flags=""
for define in ${EQ_DEFINES:-}; do
    define_flags="$define_flags -D $define"
done
gatesyn ref --top "$block" -G LANES="$lanes" $define_flags $lib_flags --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# Candidate
env BLOCK="$block" BUILD_DIR="$(dirname "$folder")" STAGE="$stage" EQ_NETLIST="$work/in/net.v" \
    laypnr -threads "$threads" -no_splash -exit -log "$work/netlist.log" tools/eqcheck_netlist.tcl > /dev/null 2>&1

# Job
quoted=$(for lib in $libs $lib_dir/fakeram7_64x256.lib; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$block|g" -e "s|@LIBS@|$quoted|" -e "s|@THREADS@|$threads|" \
    tools/eqcheck_job.yaml.in > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "FAIL eqcheck exit $status ($work/run.log)"
    exit 1
fi
echo "PASS eqcheck: $stage equals the RTL"
