#!/usr/bin/env bash
set -uo pipefail

reference_database=${1:-}
changed_table=${2:-}
if [ -z "$reference_database" ] || [ -z "$changed_table" ]; then
    echo "usage: chain_growth.sh REFERENCE_DATABASE CHANGED_CHAIN_TABLE" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
output=${CHAIN_GROWTH_DIR:-$root/build/eco/checks/chain_growth}
limit=${CHAIN_GROWTH_LIMIT:-8}

fail() {
    echo "CHAIN GROWTH FAIL: $*"
    exit 1
}

[ -f "$reference_database" ] || fail "missing $reference_database"
[ -s "$changed_table" ] || fail "missing or empty $changed_table"
rm -rf "$output"
mkdir -p "$output"

# REFERENCE CHAINS
# The shift check's trace, run on the 1.0 database alone.
if ! timeout 600 env SCAN_DB="$reference_database" SCAN_OUT="$output" SCAN_BLOCK_TABLES="" \
        openroad -no_init -no_splash -exit "$root/scripts/scan_shift.tcl" > "$output/trace.log" 2>&1; then
    tail -20 "$output/trace.log"
    fail "the trace of $reference_database stopped"
fi
[ -s "$output/chains.txt" ] || fail "the trace wrote no chain table"

# COMPARISON
# Both tables list level, chain, length and parity. Every chain of the
# reference must be in the changed table, and the longest chain may grow by
# the limit at most.
awk -v limit="$limit" '
    FNR == 1 { file++ }
    NF != 4 { printf "CHAIN GROWTH FAIL: unparsed line in %s: %s\n", FILENAME, $0; bad = 1; next }
    file == 1 { before[$2] = $3; if ($3 > longest_before) longest_before = $3; count_before++ }
    file == 2 { after[$2] = $3; if ($3 > longest_after) longest_after = $3; count_after++ }
    END {
        if (bad) exit 1
        if (count_before == 0 || count_before != count_after) {
            printf "CHAIN GROWTH FAIL: %d chains before, %d after\n", count_before, count_after
            exit 1
        }
        for (chain = 0; chain < count_before; chain++) {
            if (!(chain in before) || !(chain in after)) {
                printf "CHAIN GROWTH FAIL: chain %s is missing\n", chain
                exit 1
            }
            printf "CHAIN %s: %d to %d flops\n", chain, before[chain], after[chain]
        }
        growth = longest_after - longest_before
        if (growth > limit) {
            printf "CHAIN GROWTH FAIL: longest chain %d to %d flops, %d more than the limit of %d\n", longest_before, longest_after, growth - limit, limit
            exit 1
        }
        printf "CHAIN GROWTH PASS: longest chain %d to %d flops (limit %d more)\n", longest_before, longest_after, limit
    }' "$output/chains.txt" "$changed_table"
