#!/usr/bin/env bash
# Checks of every landing: function, the full-size flow through routing, equivalence, constraints and floorplan
set -euo pipefail
config=signoff/poolet_rxe.toml
eco_config=signoff/poolet_rxe_eco.toml
logs=build/ci
mkdir -p $logs

# The strands share the machine's 15 threads: function checks 5, the flow its pinned 8, and the early
# constraint checks 2 once placement is written. Thread counts are fixed, so every result repeats.
pids=()
trap 'for pid in "${pids[@]}"; do kill -- "$pid" 2>/dev/null || true; done' EXIT
started=$SECONDS

# Release 1.1's RTL and bench: the frozen sources with the patches of eco/ applied, under build/eco
make eco-sources

# Function, beside the flow. The frozen 1.0 RTL and bench keep lock, design and bench; coverage and mutants run on
# the patched RTL and bench, which are the ones that change. make signoff runs both in full.
signoff run $config --only lock,design,bench -j 1 --out build/signoff/ci > $logs/function.log 2>&1 &
function_pid=$!
pids+=($function_pid)
signoff run $eco_config --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_eco \
    > $logs/function_eco.log 2>&1 &
function_eco_pid=$!
pids+=($function_eco_pid)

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

# Release 1.1: the ECO stage on the 1.0 database, its slack, its netlist against the patched RTL, the placed-design
# check with the longer chains, and the own checks on its layout
make eco-final
python3 scripts/check_slack.py build/eco/reports/7_eco.rpt signoff/pending
make equiv EQUIV_NETLIST=build/eco/final/6_final.v EQUIV_STAGES=build/eco/1_synth.stages EQUIV_DESIGN=eco/design.json \
    EQUIV_DIR=build/equiv_eco
make eco-floorplan-check
make -f scripts/checks.mk checks FLOW_RESULTS=build/eco/final CHECKS_OUT=build/checks_eco XPROP_RTL=build/eco/rtl

# unit benches
make unit
echo "flow strand done at $(( (SECONDS - started) / 60 )) min"

# The sign-off strands: each must end with its verdict and exit 0
failed=""
for strand in function function_eco early; do
    pid_name=${strand}_pid
    status=0
    wait "${!pid_name}" || status=$?
    cat $logs/$strand.log
    if [ $status -ne 0 ] || ! grep -qE '^SIGNOFF (PARTIAL|PASS|OPEN)' $logs/$strand.log; then
        failed="$failed $strand"
    fi
    echo "$strand strand done at $(( (SECONDS - started) / 60 )) min"
done
pids=()
if [ -n "$failed" ]; then
    echo "CI FAILED:$failed"
    exit 1
fi
echo "CI PASSED in $(( (SECONDS - started) / 60 )) min"
