#!/usr/bin/env bash
# Checks of every landing: function, the full-size flow through routing, the ECO and spare stages, equivalence,
# constraints and floorplan
set -euo pipefail
config=signoff/poolet_rxe.toml
eco_config=signoff/poolet_rxe_eco.toml
logs=build/ci
mkdir -p $logs

# The strands share the machine's 15 threads: function checks 5, the flow its pinned 8, and the early
# constraint checks 2 once placement is written. Once the function strands and the layout stages are done, the
# checks of the 1.1 and 1.2 layouts take 6 threads each. Thread counts are fixed, so every result repeats.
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

# Release 1.1's RTL and bench: the frozen sources with the patches of eco/ applied, under build/eco
make eco-sources

# Function, beside the flow. The frozen 1.0 RTL and bench keep lock, design and bench; coverage and mutants run on
# the patched RTL and bench, which are the ones that change. make signoff runs the patched ones in full.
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

# Release 1.1: the ECO stage on the 1.0 database and its slack, then the spare stage of release 1.2 on it
make eco-final
python3 scripts/check_slack.py build/eco/reports/7_eco.rpt signoff/pending
make spare-final
python3 scripts/check_slack.py build/spare/reports/8_spare.rpt signoff/pending

# The rebuilt 1.0 and 1.1 layouts against the sums of their release records, and that check on its bad records
make release-checksums
make release-checksums-cases

# The placed-design checks of both layouts, one after the other: their make targets share the ECO stage's
# stamps, which two make runs at once would race to rewrite
make eco-floorplan-check
make spare-floorplan-check

# The function strands hold 5 threads until they end, so they are judged here, before the checks of both layouts
# take their place
judge_strands function function_eco

# Checks of 1.1 and 1.2 side by side: equivalence against the patched RTL, the spare check on 1.2, and the own
# checks on each layout
(
    make equiv EQUIV_NETLIST=build/eco/final/6_final.v EQUIV_STAGES=build/eco/1_synth.stages \
        EQUIV_DESIGN=eco/design.json EQUIV_DIR=build/equiv_eco
    make -f scripts/checks.mk checks FLOW_RESULTS=build/eco/final CHECKS_OUT=build/checks_eco XPROP_RTL=build/eco/rtl
) > $logs/checks_eco.log 2>&1 &
checks_eco_pid=$!
pids+=($checks_eco_pid)
(
    make equiv EQUIV_NETLIST=build/spare/final/6_final.v EQUIV_STAGES=build/eco/1_synth.stages \
        EQUIV_DESIGN=eco/design.json EQUIV_DIR=build/equiv_spare
    # the spare check's failures pass only where signoff/pending lists them as own rows
    make spare-check > build/ci/spare_check.log 2>&1 || true
    cat build/ci/spare_check.log
    python3 scripts/own_pending.py build/ci/spare_check.log signoff/pending
    make -f scripts/checks.mk checks FLOW_RESULTS=build/spare/final CHECKS_OUT=build/checks_spare XPROP_RTL=build/eco/rtl
) > $logs/checks_spare.log 2>&1 &
checks_spare_pid=$!
pids+=($checks_spare_pid)
judge_strands checks_eco checks_spare

# unit benches
make unit
echo "flow strand done at $(( (SECONDS - started) / 60 )) min"

judge_strands early
pids=()
if [ -n "$failed" ]; then
    echo "CI FAILED:$failed"
    exit 1
fi
echo "CI PASSED in $(( (SECONDS - started) / 60 )) min"
