#!/usr/bin/env bash
# Capture run of the main testbench with the pulse monitors, on a routed netlist or on an RTL folder.
# Usage: tests/capture/run_capture.sh netlist NETLIST OUT_DIR [PLUSARG...]
#        tests/capture/run_capture.sh rtl RTL_DIR OUT_DIR [PLUSARG...]
# CAPTURE_RTL names the RTL folder whose package a netlist run reads (rtl), CAPTURE_TB the bench (tb),
# CAPTURE_THREADS the threads (3), CAPTURE_BUILD the folder of the RTL build (OUT_DIR), which runs can share, and
# CAPTURE_START_SEED the random start of a netlist's flops (from X when unset). The plusargs default to
# +test=capture +seed=9.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 3 ]; then
  echo "FAIL capture: usage: $0 netlist|rtl SOURCE OUT_DIR [PLUSARG...]"
  exit 1
fi
kind=$1
source=$2
mkdir -p "$3"
out=$(cd "$3" && pwd)
shift 3
plusargs=("$@")
[ ${#plusargs[@]} -gt 0 ] || plusargs=(+test=capture +seed=9)
threads=${CAPTURE_THREADS:-3}
tb=${CAPTURE_TB:-$root/tb}
rtl=${CAPTURE_RTL:-$root/rtl}
[ "$kind" = rtl ] && rtl=$source
rm -f "$out/sim.log"

bench_files=("$tb/rxe_reference_pkg.sv" "$tb/rxe_partner_pkg.sv" "$tb/poolet_rxe_tb.sv"
  "$root/tests/capture/capture_monitor.sv" "$root/tests/capture/capture_top.sv")
for need in "$rtl/rxe_pkg.sv" "${bench_files[@]}" "$source"; do
  if [ ! -e "$need" ]; then
    echo "FAIL capture: missing $need"
    exit 1
  fi
done

case $kind in
  netlist)
    # The netlist simulation takes one bench file: package, bench and monitors in the bench's time unit
    { echo '`timescale 1ns/1ps'; echo '`define CAPTURE_NETLIST'; cat "$rtl/rxe_pkg.sv" "${bench_files[@]}"; } \
      > "$out/capture_bench.sv"
    SIM_THREADS=$threads SIM_START_SEED=${CAPTURE_START_SEED:-} bash "$root/tools/netlist_sim.sh" capture_top "$out/capture_bench.sv" "$source" "$out" \
      "${plusargs[@]}"
    status=$?
    ;;
  rtl)
    # Built as the bench's own make target builds it, with the wrapper as top, and again only when a source is newer
    design=("$rtl/rxe_pkg.sv")
    for file in "$rtl"/*.sv; do
      [ "$file" = "$rtl/rxe_pkg.sv" ] || design+=("$file")
    done
    sources=("${design[@]}" "$root"/models/*.sv "${bench_files[@]}")
    build=${CAPTURE_BUILD:-$out}
    mkdir -p "$build"
    if [ ! -x "$build/capture_top" ] || [ -n "$(find "${sources[@]}" -newer "$build/capture_top")" ]; then
      rm -f "$build/capture_top"
      verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --output-split 20000 --output-split-cfuncs 1000 --top-module capture_top -Mdir "$build/obj" -o ../capture_top \
        "${sources[@]}" > "$build/build.log" 2>&1 \
        || { tail -20 "$build/build.log"; echo "FAIL capture: the RTL bench did not build"; exit 1; }
    fi
    "$build/capture_top" "${plusargs[@]}" +period_ns=0.6779 > "$out/sim.log" 2>&1
    status=$?
    ;;
  *)
    echo "FAIL capture: unknown kind $kind"
    exit 1
    ;;
esac

log=$out/sim.log
[ -f "$log" ] || { echo "FAIL capture: no log"; exit 1; }
grep -E '^(CAPTURE|FIGURE|BENCH (PASS|END))' "$log"

# The monitors' verdict, then the bench's
monitors=PASS
[ $status -eq 0 ] || monitors=FAIL
for name in core link; do
  grep -q "^CAPTURE $name PASS" "$log" || monitors=FAIL
done
grep -q '^CAPTURE FAIL' "$log" && monitors=FAIL
bench=PASS
[ "$(grep -v '^- ' "$log" | grep '^BENCH' | tail -n 1)" = "BENCH PASS" ] || bench=FAIL
grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log" && bench=FAIL
if [ $bench = FAIL ]; then
  grep '^BENCH FAIL ' "$log" | sed -E 's/^BENCH FAIL [0-9.]+ ns //' | sort | uniq -c | sort -rn | head -5
fi
echo "$monitors capture monitors, $kind ${plusargs[*]}"
echo "$bench capture bench, $kind ${plusargs[*]}"
[ $monitors = PASS ] && [ $bench = PASS ]
