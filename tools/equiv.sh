#!/usr/bin/env bash
# Equivalence of a gate netlist against the RTL, with eqcheck on a reference from gatesyn
# usage: tools/equiv.sh [NETLIST] [WORK_DIR]   (EQUIV_DESIGN names the design file, default design.json)
# exit: 0 proved equal, 1 a difference found, 2 no proof for any other reason
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/flow/6_final.v}
work=${2:-build/equiv}
stages=${EQUIV_STAGES:-$(dirname "$netlist")/1_synth.stages}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-600}
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}

fail() {
    echo "EQUIV FAIL: $netlist: $2"
    exit "$1"
}

[[ -s $netlist ]] || fail 2 "no netlist"
command -v gatesyn > /dev/null || fail 2 "gatesyn not found"
command -v eqcheck > /dev/null || fail 2 "eqcheck not found"

# The search needs the register relation that synthesis wrote beside its netlist. Without it the proof of a
# full-size netlist runs out of time, so a missing folder fails at once.
[[ -s $stages/ladder.txt && -s $stages/hints.lec ]] \
    || fail 2 "no synthesis stages in $stages (synthesize -stages writes them)"

# The checker refuses a path through a symbolic link, and build/ is one
mkdir -p "$work" || fail 2 "cannot make $work"
work=$(realpath "$work")
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")
rm -rf "$work/in" "$work"/eqcheck.work.* "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"

# Sources and top, from the design file (EQUIV_DESIGN, default design.json)
design=${EQUIV_DESIGN:-design.json}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") || fail 2 "$design unreadable"
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
for source in "${sources[@]}"; do
    [[ -s $source ]] || fail 2 "no source $source"
done

# Slow-corner cells of every threshold voltage, as in synthesis, then the macros
liberty=()
for vt in LVT RVT SLVT; do
    for group in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
        liberty+=("$platform/lib/NLDM/asap7sc7p5t_$group")
    done
done
liberty+=("$platform/lib/NLDM/fakeram_256x64.lib" "$platform/lib/NLDM/fakeregfile_128x64.lib")
library_options=()
for file in "${liberty[@]}"; do
    [[ -s $file ]] || fail 2 "no library $file"
    library_options+=(--lib "$file")
done

# Reference
# The scan outputs are tied low in the RTL and carry the chains in a layout netlist, so both sides lose them.
gatesyn ref --top "$top" "${library_options[@]}" --remove-port dft_scan_out --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
    || fail 2 "reference not written, see $work/ref.log"
grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/ref.findings" | sed 's/^/reference finding: /'

# Netlist copy and hints
python3 tools/equiv_netlist.py "$netlist" "$work/in/net.v" --remove-port dft_scan_out > "$work/netlist.log" 2>&1 \
    || fail 2 "netlist copy: $(tail -1 "$work/netlist.log")"
cp -r "$stages" "$work/in/stages" || fail 2 "cannot copy $stages"

# Job
liberty_list=$(printf "'%s', " "${liberty[@]}")
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|${liberty_list%, }|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    tools/equiv.job.yaml > "$work/job.yaml"

# Check
# Only exit 0 is a proof. 1 is a difference, 2 no answer (a budget or an open point), 3 to 5 a refused input.
# The outer limit only catches a checker that overruns its own budget.
cd "$work"
timeout --kill-after=30 $((wall + 120)) eqcheck --config job.yaml > run.log 2>&1
status=$?
cd "$root"

summary=$(python3 - "$work/report.json" << 'EOF'
import json, sys
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    print("no report")
    sys.exit(0)
resources = report.get("resources") or {}
why = " ".join(str(report.get("why") or "").split())[:240]
print(", ".join(part for part in (str(report.get("verdict")), f"{resources.get('wall_s', 0):.0f} s",
                                  f"{resources.get('peak_rss_mb', 0)} MB", why) if part))
EOF
)
case $status in
    0) [[ $summary == EQUIVALENT,* ]] || fail 2 "exit 0 without a proof in the report: $summary"
       echo "EQUIV PASS: $netlist equals the RTL ($summary)" ;;
    1) fail 1 "exit 1, $summary (see $work/run.log)" ;;
    124|137) fail 2 "stopped after $((wall + 120)) s, $summary" ;;
    *) fail 2 "exit $status, $summary (see $work/run.log)" ;;
esac
