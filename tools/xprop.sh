#!/usr/bin/env bash
# Four-state check of poolet_rxe after reset, in poppy.
# Usage: tools/xprop.sh [RTL_DIR]
# RTL_DIR defaults to rtl/. XPROP_OUT sets the log folder (build/xprop),
# XPROP_SEED the simulator's seed (1).
# Prints PASS or FAIL and exits non-zero on FAIL.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || { echo "FAIL xprop: no RTL folder ${1:-}"; exit 1; }
out=${XPROP_OUT:-$root/build/xprop}
bench=$root/tests/xprop/poolet_rxe_xprop_tb.sv
mkdir -p "$out"

for need in "$rtl/rxe_pkg.sv" "$rtl/poolet_rxe.sv" "$bench"; do
  if [ ! -f "$need" ]; then
    echo "FAIL xprop: missing $need"
    exit 1
  fi
done

# package first, then the design, the cell and macro models, the bench
files=("$rtl/rxe_pkg.sv")
for source in "$rtl"/*.sv; do
  [ "$source" = "$rtl/rxe_pkg.sv" ] || files+=("$source")
done
files+=("$root"/models/*.sv "$bench")
printf '%s\n' "${files[@]}" > "$out/files.f"

timeout 1800 poppy sim -f "$out/files.f" --top poolet_rxe_xprop_tb --timescale 1ps/1fs --seed "${XPROP_SEED:-1}" > "$out/sim.log" 2>&1
status=$?

if [ $status -eq 0 ] && grep -q '^XPROP PASS' "$out/sim.log" && ! grep -qE 'ERROR|XPROP FAIL' "$out/sim.log"; then
  grep '^samples' "$out/sim.log"
  echo "PASS xprop"
  exit 0
fi

grep -E 'ERROR|error|XPROP|samples' "$out/sim.log" | head -25
echo "FAIL xprop (simulator exit $status, log $out/sim.log)"
exit 1
