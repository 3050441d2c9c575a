#!/usr/bin/env bash
# Checks of every landing: function, the full-size flow through routing, equivalence, constraints and floorplan
set -euo pipefail
config=signoff/poolet_rxe.toml

# lock, design, bench, coverage and mutants
signoff run $config --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci

# full size through placement, with the floorplan and scan targets on the placed design
make flow-ci

# on through detailed routing and GDS, then the routed slack against the pending list
make final
python3 scripts/check_slack.py build/flow/reports/6_final.rpt signoff/pending

# the routed netlist against the RTL
make equiv EQUIV_NETLIST=build/flow/6_final.v EQUIV_DIR=build/equiv

# own checks of the routed design: clock trees, cells, scan shift through every chain, four-state simulation
make checks

# constraints and taps on the placed design
signoff run $config --early build/flow/3_place.def -j 8 --out build/signoff/early
