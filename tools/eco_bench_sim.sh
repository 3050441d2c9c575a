#!/usr/bin/env bash
# The release 1.1 testbench (build/eco, after make eco-sources) in poppy, one run for each argument line.
# Usage: tools/eco_bench_sim.sh [RUNS_FILE]
# RUNS_FILE defaults to build/eco/tb/runs.txt. ECO_SIM_OUT sets the log folder (build/eco/poppy).
# Prints PASS or FAIL for each run and exits non-zero if any fails.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
runs=${1:-$root/build/eco/tb/runs.txt}
out=${ECO_SIM_OUT:-$root/build/eco/poppy}
rtl=$root/build/eco/rtl
tb=$root/build/eco/tb
mkdir -p "$out"

for need in "$rtl/applied" "$tb/applied" "$runs"; do
  if [ ! -f "$need" ]; then
    echo "FAIL eco bench: missing $need (make eco-sources)"
    exit 1
  fi
done

# package first, then the design, the cell and macro models, the bench
files=("$rtl/rxe_pkg.sv")
for source in "$rtl"/*.sv; do
  [ "$source" = "$rtl/rxe_pkg.sv" ] || files+=("$source")
done
files+=("$root"/models/*.sv "$tb/rxe_reference_pkg.sv" "$tb/rxe_partner_pkg.sv" "$tb/poolet_rxe_tb.sv")
printf '%s\n' "${files[@]}" > "$out/files.f"

failed=0
while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s)
  # shellcheck disable=SC2086
  timeout 1800 poppy sim -f "$out/files.f" --top poolet_rxe_tb --timescale 1ns/1ps --seed 1 --threads 1 \
    --build-threads 1 $args +period_ns=0.6779 > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  last=$(grep -v '^- ' "$out/$name.log" | grep -v '^$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$out/$name.log"; then
    printf 'PASS  %-40s %4d s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-40s %4d s  exit %d  %s\n' "$name" "$seconds" "$status" "$(grep -m1 'BENCH FAIL' "$out/$name.log")"
  fi
done < "$runs"
[ $failed -eq 0 ]
