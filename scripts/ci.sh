#!/usr/bin/env bash
# Checks of every landing: function, the full-size flow to GDS, constraints and floorplan targets
set -euo pipefail
config=signoff/poolet_rxe.toml

# lock, design and bench
signoff run $config --only lock,design,bench -j 4 --out build/signoff/ci

# full size through placement, with the floorplan and scan targets on the placed design
make flow-ci

# on through detailed routing and GDS, then the routed slack against the pending list
make final
python3 scripts/check_slack.py build/flow/reports/6_final.rpt signoff/pending

# constraints and taps on the placed design
signoff run $config --early build/flow/3_place.def -j 8 --out build/signoff/early
