#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
output=${MODEL_CHECK_DIR:-$root/build/model_check}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform_dir=$flow_home/platforms/asap7
limit=${MODEL_CHECK_TIMEOUT:-5400}
summary=$output/summary.txt
table=$output/table.txt

# INPUTS
export SLICE_NETLIST=${SLICE_NETLIST:-$root/build/sce_slice/9_final.v}
export TOP_NETLIST=${TOP_NETLIST:-$root/build/sce_top/6_final.v}
export SLICE_SPEF=${SLICE_SPEF-$root/build/sce_slice/9_final.spef}
export TOP_SPEF=${TOP_SPEF-$root/build/sce_top/6_final.spef}
slice_views=${SLICE_VIEWS:-$root/build/sce_slice/views}

modes="func shift"
corners="SS FF"
mkdir -p "$output"
for mode in $modes; do
    for corner in $corners; do
        rm -rf "${output:?}/model_${mode}_$corner" "${output:?}/flat_${mode}_$corner"
    done
done
rm -f "$summary" "$table"

fail() {
    echo "MODEL CHECK FAIL: $*" | tee "$summary"
    exit 1
}

# LIBERTY
# The kit's lists of each corner, as flat timing finds them.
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

# SESSIONS
# Each mode and corner gets a model session and a flat session. Two run at
# a time on two threads each. The flat sessions go first, because they take
# longest.
session() {
    local kind=$1
    local mode=$2
    local corner=$3
    local folder=$output/${kind}_${mode}_$corner
    local liberty_name=liberty_$corner
    mkdir -p "$folder"
    MODEL_CHECK_KIND=$kind MODEL_CHECK_MODE=$mode MODEL_CHECK_CORNER=$corner \
    MODEL_CHECK_REPORT_DIR=$folder MODEL_CHECK_SDC=$root/constraints/sce_top_$mode.sdc \
    MODEL_CHECK_LIBERTY="${!liberty_name}" SLICE_VIEW=$slice_views/sce_slice_$corner.lib \
    timeout "$limit" sta -no_init -no_splash -threads 2 -exit "$root/scripts/model_check.tcl" \
        > "$folder/sta.log" 2>&1
    echo $? > "$folder/status"
}

sessions=""
for kind in flat model; do
    for mode in $modes; do
        for corner in $corners; do
            sessions="$sessions ${kind}_${mode}_$corner"
        done
    done
done
for name in $sessions; do
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
        wait -n
    done
    IFS=_ read -r kind mode corner <<< "$name"
    session "$kind" "$mode" "$corner" &
done
wait

# RESULTS
# A session counts only with its result line, its tables and status 0.
failed=0
: > "$summary"
for name in $sessions; do
    folder=$output/$name
    code=$(cat "$folder/status" 2>/dev/null || echo none)
    if [ "$code" = 0 ] && [ -s "$folder/result.txt" ] && [ -s "$folder/ports.txt" ] && [ -s "$folder/clock.txt" ]; then
        cat "$folder/result.txt" >> "$summary"
        continue
    fi
    failed=1
    if [ "$code" = 124 ]; then
        echo "${name//_/ } FAIL: time-out after $limit s" >> "$summary"
    elif grep -q "^MODEL_CHECK [a-z]* [a-z]* [A-Z]* FAIL: " "$folder/sta.log" 2>/dev/null; then
        grep "^MODEL_CHECK [a-z]* [a-z]* [A-Z]* FAIL: " "$folder/sta.log" | sed 's/^MODEL_CHECK //' >> "$summary"
    else
        echo "${name//_/ } FAIL: sta stopped with status $code and no result (${name}/sta.log)" >> "$summary"
    fi
done
if [ $failed -ne 0 ]; then
    cat "$summary"
    echo "MODEL CHECK FAIL"
    exit 1
fi

# COMPARISON
# Rows of the two sessions meet on slice, group, direction and check. The
# table gives the worst slack over the eight slices on each side, and the
# largest optimistic difference of any one slice. A model is optimistic
# where its slack is greater than the flat slack.
for mode in $modes; do
    for corner in $corners; do
        awk -v mode="$mode" -v corner="$corner" -v model_file="$output/model_${mode}_$corner/ports.txt" '
            FNR == 1 { next }
            FILENAME == model_file { model[$1 " " $2 " " $3 " " $4] = $5; budget[$1 " " $2 " " $3 " " $4] = $9; next }
            {
                key = $1 " " $2 " " $3 " " $4
                if (!(key in model)) { print "MISSING " key; next }
                if ($9 == "" || budget[key] == "") { print "MISSING budget column " key; next }
                print mode, corner, $2, $3, $4, $1, model[key], $5, $6, $7, $8, budget[key], $9
            }
        ' "$output/model_${mode}_$corner/ports.txt" "$output/flat_${mode}_$corner/ports.txt"
    done
done > "$output/pairs.txt"
if grep -q "^MISSING " "$output/pairs.txt"; then
    grep "^MISSING " "$output/pairs.txt" | head -5
    fail "the flat session has rows that the model session lacks"
fi
if [ "$(wc -l < "$output/pairs.txt")" -eq 0 ]; then
    fail "no slice port rows to compare"
fi

# The SS view serves setup and the FF view hold, so these two checks must
# not read more slack than flat timing by more than the tolerance. The
# comparison uses the slacks with the port budgets counted from the clock
# source (fields 12 and 13, see model_check.tcl), and a hidden violation is
# looked for on the raw slacks (fields 7 and 8), as the top's sign-off reads
# them.
tolerance=${MODEL_CHECK_TOLERANCE:-5}
awk -v tolerance="$tolerance" '
    function errs(difference) {
        if (difference > 0.05) return "optimistic"
        if (difference < -0.05) return "pessimistic"
        return "equal"
    }
    {
        key = $1 " " $2 " " $3 " " $4 " " $5
        if (!(key in order)) { order[key] = ++count; keys[count] = key }
        if ($7 == "none" || $8 == "none") {
            if ($7 != $8) { mismatch[key] = ($7 == "none" ? "flat only" : "model only") }
            if ($7 != "none" && (!(key in model_only) || $7 < model_only[key])) model_only[key] = $7
            if ($8 != "none" && (!(key in flat_only) || $8 < flat_only[key])) flat_only[key] = $8
            next
        }
        if ($8 < 0 && $7 >= 0) hidden[key] = hidden[key] " " $6
        if (!(key in raw_model) || $7 < raw_model[key]) raw_model[key] = $7
        if (!(key in raw_flat) || $8 < raw_flat[key]) raw_flat[key] = $8
        if (!(key in model) || $12 < model[key]) model[key] = $12
        if (!(key in flat) || $13 < flat[key]) flat[key] = $13
        difference = $12 - $13
        if (!(key in largest) || difference > largest[key]) { largest[key] = difference; slice[key] = $6 }
        if ((($2 == "SS" && $5 == "setup") || ($2 == "FF" && $5 == "hold")) && difference > tolerance + 0) {
            if (!(key in optimistic) || difference > optimistic[key]) optimistic[key] = difference
        }
    }
    END {
        printf "%-5s %-6s %-16s %-6s %-5s %9s %9s %9s %-11s %9s %-10s %9s %9s\n", "mode", "corner", "group", "dir", "check", "model_ps", "flat_ps", "diff_ps", "errs", "worst_ps", "slice", "raw_model", "raw_flat"
        for (i = 1; i <= count; i++) {
            key = keys[i]
            split(key, field, " ")
            if (!(key in model)) {
                printf "%-5s %-6s %-16s %-6s %-5s %9s %9s %9s %-11s %9s %-10s %9s %9s\n", field[1], field[2], field[3], field[4], field[5], \
                    "-", "-", "-", (key in mismatch ? mismatch[key] : "-"), "-", "-", \
                    (key in model_only ? model_only[key] : "none"), (key in flat_only ? flat_only[key] : "none")
                continue
            }
            difference = model[key] - flat[key]
            printf "%-5s %-6s %-16s %-6s %-5s %9.1f %9.1f %9.1f %-11s %9.1f %-10s %9.1f %9.1f\n", field[1], field[2], field[3], field[4], field[5], model[key], flat[key], difference, errs(difference), largest[key], slice[key], raw_model[key], raw_flat[key]
        }
        for (key in mismatch) print "PATHS IN ONE SESSION ONLY " key ": " mismatch[key] > "/dev/stderr"
        for (key in hidden) print "HIDDEN " key ":" hidden[key] > "/dev/stderr"
        for (key in optimistic) printf "OPTIMISTIC %s: %.1f ps over flat\n", key, optimistic[key] > "/dev/stderr"
    }
' "$output/pairs.txt" > "$table" 2> "$output/findings.txt"

# CLOCK INSERTION
# The model's register arrival is the slice pin's arrival plus the view's
# clock tree path arc, early with the minimum and late with the maximum.
{
    printf '%-5s %-6s %-10s %9s %9s %9s %9s %9s %9s %9s %9s\n' mode corner slice tree_min tree_max early early early_diff late late late_diff
    printf '%-5s %-6s %-10s %9s %9s %9s %9s %9s %9s %9s %9s\n' "" "" "" model model model flat ps model flat ps
    for mode in $modes; do
        for corner in $corners; do
            awk -v mode="$mode" -v corner="$corner" -v model_file="$output/model_${mode}_$corner/clock.txt" '
                FNR == 1 { next }
                FILENAME == model_file { tree_min[$1] = $4; tree_max[$1] = $5; early[$1] = $6; late[$1] = $7; next }
                { printf "%-5s %-6s %-10s %9s %9s %9s %9s %9.1f %9s %9s %9.1f\n", mode, corner, $1, tree_min[$1], tree_max[$1], early[$1], $6, early[$1] - $6, late[$1], $7, late[$1] - $7 }
            ' "$output/model_${mode}_$corner/clock.txt" "$output/flat_${mode}_$corner/clock.txt"
        done
    done
} > "$output/clock.txt"

{
    printf '\nSlack at the slice ports, model against flat\n'
    cat "$table"
    printf '\nClock arrival at the slice registers\n'
    cat "$output/clock.txt"
    if [ -s "$output/findings.txt" ]; then
        printf '\n'
        cat "$output/findings.txt"
    fi
} >> "$summary"
cat "$summary"

# A flat violation that the model passes is a hidden violation.
if grep -q "^HIDDEN " "$output/findings.txt"; then
    echo "MODEL CHECK FAIL: the slice model passes paths that fail flat"
    exit 3
fi
if grep -q "^OPTIMISTIC " "$output/findings.txt"; then
    echo "MODEL CHECK FAIL: the slice model reads more than $tolerance ps of slack over flat timing at SS setup or FF hold"
    exit 3
fi
echo "MODEL CHECK DONE"
