#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
output=${FLAT_TIMING_DIR:-$root/build/checks/flat_timing}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform_dir=$flow_home/platforms/asap7
limit=${FLAT_TIMING_TIMEOUT:-3600}
estimate=${FLAT_TIMING_ESTIMATE:-0}
summary=$output/summary.txt

# INPUTS
# The final stage of each level writes its netlist and SPEF beside its
# database. A corner can take its own SPEF (SLICE_SPEF_SS and so on), for
# example the sign-off run's parasitics/CORNER.spef.
export SLICE_NETLIST=${SLICE_NETLIST:-$root/build/sce_slice/9_final.v}
export TOP_NETLIST=${TOP_NETLIST:-$root/build/sce_top/6_final.v}
slice_spef=${SLICE_SPEF-$root/build/sce_slice/9_final.spef}
top_spef=${TOP_SPEF-$root/build/sce_top/6_final.spef}
export FLAT_TIMING_ESTIMATE=$estimate

sessions="func_SS func_FF shift_SS shift_FF"
mkdir -p "$output"
for name in $sessions; do
    rm -rf "${output:?}/$name"
done
rm -f "$summary"

fail() {
    echo "FLAT TIMING FAIL: $*" | tee "$summary"
    exit 1
}

# LIBERTY
# The platform's WC and BC lists with the flow's threshold flavours, and the
# flow's SRAM Liberty.
libraries=$(make -s --no-print-directory -f - PLATFORM_DIR="$platform_dir" print <<EOF
include $root/flow/asap7.mk
include $platform_dir/config.mk
print:
	@echo SS \$(WC_NLDM_LIB_FILES) \$(ADDITIONAL_LIBS)
	@echo FF \$(BC_NLDM_LIB_FILES) \$(ADDITIONAL_LIBS)
EOF
) || fail "cannot read the Liberty lists from $platform_dir/config.mk"
liberty_SS=$(echo "$libraries" | sed -n 's/^SS //p')
liberty_FF=$(echo "$libraries" | sed -n 's/^FF //p')
for path in $liberty_SS $liberty_FF; do
    [ -f "$path" ] || fail "missing Liberty $path"
done
grep -q fakeregfile_128x64 <<< "$liberty_SS" || fail "the SRAM Liberty is not in the flow's list"

# SESSIONS
# One sta session for each mode and corner, two at a time, each on one
# thread and under a time limit.
session() {
    local mode=$1
    local corner=$2
    local folder=$output/${mode}_$corner
    local liberty_name=liberty_$corner
    local slice_name=SLICE_SPEF_$corner
    local top_name=TOP_SPEF_$corner
    mkdir -p "$folder"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT_DIR=$folder \
    FLAT_SDC=$root/constraints/sce_top_$mode.sdc FLAT_LIBERTY="${!liberty_name}" \
    SLICE_SPEF=${!slice_name:-$slice_spef} TOP_SPEF=${!top_name:-$top_spef} \
    timeout "$limit" sta -no_init -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" \
        > "$folder/sta.log" 2>&1
    echo $? > "$folder/status"
}

for name in $sessions; do
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
        wait -n
    done
    session "${name%_*}" "${name#*_}" &
done
wait

# SUMMARY
# A session counts only with its result line and status 0. An estimate is
# never a pass.
failed=0
estimated=0
: > "$summary"
for name in $sessions; do
    folder=$output/$name
    code=$(cat "$folder/status" 2>/dev/null || echo none)
    if [ -f "$folder/result.txt" ]; then
        cat "$folder/result.txt" >> "$summary"
    elif [ "$code" = 124 ]; then
        echo "${name/_/ } FAIL: time-out after $limit s" >> "$summary"
    elif grep -q "^FLAT_TIMING [a-z]* [A-Z]* FAIL: " "$folder/sta.log"; then
        grep "^FLAT_TIMING [a-z]* [A-Z]* FAIL: " "$folder/sta.log" | sed 's/^FLAT_TIMING //' >> "$summary"
    else
        echo "${name/_/ } FAIL: sta stopped with status $code and no result (${name}/sta.log)" >> "$summary"
    fi
    if [ "$code" != 0 ] || [ ! -f "$folder/result.txt" ]; then
        failed=1
    elif grep -q "estimate, " "$folder/result.txt"; then
        estimated=1
    elif ! grep -q " PASS$" "$folder/result.txt"; then
        failed=1
    fi
done
for name in $sessions; do
    if [ -f "$output/$name/boundary.txt" ]; then
        printf '\n%s across the slice boundary\n' "${name/_/ }" >> "$summary"
        cat "$output/$name/boundary.txt" >> "$summary"
    fi
done
cat "$summary"
if [ $failed -ne 0 ]; then
    echo "FLAT TIMING FAIL"
    exit 1
fi
if [ $estimated -ne 0 ]; then
    echo "FLAT TIMING ESTIMATE: not a sign-off result"
    exit 2
fi
echo "FLAT TIMING PASS"
