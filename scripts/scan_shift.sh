#!/usr/bin/env bash
set -uo pipefail

level=${1:-}
if [ -z "$level" ]; then
    echo "usage: scan_shift.sh LEVEL [DATABASE]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
database=${2:-$root/build/$level/5_place.odb}
output=${SCAN_SHIFT_DIR:-$root/build/checks/scan_shift}/$level
threads=${CHECK_THREADS:-2}
platform_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
library_dir=$platform_dir/lib/NLDM
start=$SECONDS

fail() {
    echo "SCAN SHIFT FAIL $level: $*"
    exit 1
}

# Runs one step under a time limit and keeps its log.
step() {
    local name=$1
    local limit=$2
    shift 2
    timeout "$limit" "$@" > "$output/$name.log" 2>&1
    local status=$?
    if [ $status -eq 124 ]; then
        tail -20 "$output/$name.log"
        fail "$name took longer than $limit s"
    elif [ $status -ne 0 ]; then
        tail -20 "$output/$name.log"
        fail "$name stopped with status $status"
    fi
}

# INPUTS
# The placed database counts only once the level's scan stage has run,
# because a placement without it keeps the scan outputs tied low.
if [ -z "${2:-}" ] && [ ! -f "$root/build/$level/4_scan.odb" ]; then
    fail "no scanned netlist for $level (build/$level/4_scan.odb is missing)"
fi
if [ ! -f "$database" ]; then
    fail "no scanned netlist for $level ($database is missing)"
fi
rm -rf "$output"
mkdir -p "$output"

# A level above the slice takes the slice's netlist and chain table from the
# slice's own run.
block_tables=""
block_netlists=""
block_cells=""
if [ "$level" != sce_slice ]; then
    slice_output=$(dirname "$output")/sce_slice
    if [ ! -f "$slice_output/chains.txt" ] || [ ! -f "$slice_output/netlist.v" ]; then
        fail "the slice's chain table is missing: run scan_shift.sh sce_slice first"
    fi
    block_tables=$slice_output/chains.txt
    block_netlists=$slice_output/netlist.v
    block_cells=$slice_output/cells.txt
fi

# CHAINS AND NETLIST
step trace 600 env SCAN_DB="$database" SCAN_OUT="$output" SCAN_BLOCK_TABLES="$block_tables" \
    openroad -no_init -no_splash -exit "$root/scripts/scan_shift.tcl"
if [ ! -s "$output/chains.txt" ] || [ ! -s "$output/netlist.v" ]; then
    fail "the trace wrote no chain table or netlist"
fi
grep "^SCAN" "$output/trace.log"

# CELL MODELS
# Liberty gives every cell's function except the clock gate's, which comes
# from the testbench's models together with the SRAM.
own_models="$root/tb/models/ICGx1_ASAP7_75t_R.v $root/tb/models/fakeregfile_128x64.v"
liberty_cells=$(cat "$output/cells.txt" $block_cells | sort -u | grep -v -x -e ICGx1_ASAP7_75t_R | tr '\n' ' ')
for cell in $liberty_cells; do
    case $cell in
        ICG*) fail "no model for the clock gate $cell" ;;
    esac
done
read_commands=""
for family in AO INVBUF OA SEQ SIMPLE; do
    for flavor in RVT LVT SLVT; do
        read_commands+="read_liberty -ignore_miss_func $(ls $library_dir/asap7sc7p5t_${family}_${flavor}_SS_nldm_2*.lib*); "
    done
done
step models 300 yosys -p "$read_commands select $liberty_cells; opt_clean -purge; write_verilog -selected -noattr $output/models.v"
written=$(grep -c "^module" "$output/models.v")
wanted=$(echo $liberty_cells | wc -w)
if [ "$written" -ne "$wanted" ]; then
    fail "Liberty gave $written of $wanted cell models"
fi

# BUILD
# The C++ is compiled without optimization, which halves the build and
# still shifts every chain in about a second.
chain_count=$(wc -l < "$output/chains.txt")
defines="-DSCAN_LEVEL=$level -DSCAN_CHAINS=$chain_count"
if [ "$level" = sce_top ]; then
    defines+=" -DSCAN_APB_CLOCK"
fi
step build 900 verilator --binary --timing -j "$threads" --build-jobs "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb --Mdir "$output/obj" -o scan_shift $defines \
    "$output/models.v" $own_models $block_netlists "$output/netlist.v" \
    "$root/tests/scan/scan_shift_tb.sv"

# SHIFT
step shift 300 "$output/obj/scan_shift" +chains="$output/chains.txt"
grep "^SCAN" "$output/shift.log"
if [ "$(grep -v '^- ' "$output/shift.log" | tail -1)" != "SCAN SHIFT PASS" ]; then
    fail "the shift simulation did not pass"
fi
echo "SCAN SHIFT PASS $level: $chain_count chains in $((SECONDS - start)) s"
