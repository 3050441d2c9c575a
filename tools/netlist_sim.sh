#!/usr/bin/env bash
# Four-state simulation of a poolet_rxe netlist in poppy, with the kit's cell models and no delays.
# Usage: tools/netlist_sim.sh BENCH_TOP BENCH_FILE NETLIST OUT_DIR [PLUSARG...]
# Writes OUT_DIR/sim.log and exits non-zero when the simulator fails. SIM_THREADS sets its threads (4).
# SIM_START_SEED=N starts every cell flop and latch from a random value drawn with seed N, and the SRAM models'
# words and every other variable from 0, instead of X.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 4 ]; then
  echo "FAIL netlist simulation: usage: $0 BENCH_TOP BENCH_FILE NETLIST OUT_DIR [PLUSARG...]"
  exit 1
fi
top=$1
bench=$2
netlist=$3
mkdir -p "$4"
out=$(cd "$4" && pwd)
shift 4

for need in "$bench" "$netlist" "$root/models/fakeram_256x64.sv" "$root/models/fakeregfile_128x64.sv"; do
  if [ ! -f "$need" ]; then
    echo "FAIL netlist simulation: missing $need"
    exit 1
  fi
done
python3 "$root/tests/scan/cell_models.py" "$out/cells.v" > /dev/null || exit 1

# The project's own models of the two SRAM macros, since the kit's do not fit their pins
printf '%s\n' "$out/cells.v" "$root/models/fakeram_256x64.sv" "$root/models/fakeregfile_128x64.sv" \
  "$netlist" "$bench" > "$out/files.f"

# The kit's flops and latches are sequential primitives, whose start the first option sets
start=()
[ -n "${SIM_START_SEED:-}" ] && start=(-initreg "random:$SIM_START_SEED" --x-initial 0)

timeout 3600 poppy sim -f "$out/files.f" --top "$top" --timescale 1ps/1fs -nospecify --seed 1 "${start[@]}" \
  --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" "$@" > "$out/sim.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -20 "$out/sim.log"
  echo "FAIL netlist simulation: simulator exit $status, log $out/sim.log"
  exit 1
fi
