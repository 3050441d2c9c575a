#!/usr/bin/env bash
# Checks of every landing: function, the full-size flow through routing, equivalence, constraints and floorplan
set -euo pipefail
config=signoff/poolet_rxe.toml
logs=build/ci
mkdir -p $logs

# The strands share the machine's 15 threads: function checks 5, the flow its pinned 8, and the early
# constraint checks 2 once placement is written. Thread counts are fixed, so every result repeats.
pids=()
trap 'for pid in "${pids[@]}"; do kill -- "$pid" 2>/dev/null || true; done' EXIT
started=$SECONDS

# A sign-off strand must end with its verdict and exit 0, any other strand with exit 0; a failed strand is
# named at the end
failed=""
judge_strands() {
    local strand pid_name status
    for strand in "$@"; do
        pid_name=${strand}_pid
        status=0
        wait "${!pid_name}" || status=$?
        cat $logs/$strand.log
        if [ $status -ne 0 ]; then
            failed="$failed $strand"
        elif [[ $strand != checks_* ]] && ! grep -qE '^SIGNOFF (PARTIAL|PASS|OPEN)' $logs/$strand.log; then
            failed="$failed $strand"
        fi
        echo "$strand strand done at $(( (SECONDS - started) / 60 )) min"
    done
}

# Function, beside the flow: lock, design, bench, coverage and mutants of the RTL and bench
signoff run $config --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/ci > $logs/function.log 2>&1 &
function_pid=$!
pids+=($function_pid)

# full size through placement, with the floorplan and scan targets on the placed design
make flow-ci

# constraints and taps on the placed design, beside routing
signoff run $config --early build/flow/3_place.def -j 2 --out build/signoff/early > $logs/early.log 2>&1 &
early_pid=$!
pids+=($early_pid)

# on through detailed routing and GDS, then the routed slack against the pending list
make final
python3 scripts/check_slack.py build/flow/reports/6_final.rpt signoff/pending

# the routed netlist against the RTL
make equiv EQUIV_NETLIST=build/flow/6_final.v EQUIV_DIR=build/equiv

# own checks of the routed design: clock trees, cells, scan shift through every chain, four-state simulation
make checks

# unit benches
make unit
echo "flow strand done at $(( (SECONDS - started) / 60 )) min"

judge_strands function early
pids=()
if [ -n "$failed" ]; then
    echo "CI FAILED:$failed"
    exit 1
fi
echo "CI PASSED in $(( (SECONDS - started) / 60 )) min"
