#!/usr/bin/env bash
# Equivalence of a layout netlist against the RTL, with eqcheck on a reference from gatesyn
# usage: tools/equiv.sh [NETLIST] [WORK_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/flow/6_final.v}
work=${2:-build/equiv}
threads=${EQUIV_THREADS:-8}
wall=${EQUIV_WALL_S:-3600}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

fail() {
    echo "EQUIV FAIL: $netlist: $*"
    exit 1
}

[[ -s $netlist ]] || fail "no netlist"
command -v gatesyn > /dev/null || fail "gatesyn not found"
command -v eqcheck > /dev/null || fail "eqcheck not found"

# The checker refuses a path through a symbolic link, and build/ is one
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
netlist=$(realpath "$netlist")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Sources and top
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || fail "design.json unreadable"
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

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
    [[ -s $file ]] || fail "no library $file"
    library_options+=(--lib "$file")
done

# Reference
# The scan outputs are tied low in the RTL and carry the chains in the netlist, so both sides lose them.
gatesyn ref --top "$top" "${library_options[@]}" --remove-port dft_scan_out --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
    || fail "reference not written, see $work/ref.log"
grep -E '^(x|undriven|full_case|parallel_case|latch|stop) ' "$work/in/ref.findings" | sed 's/^/reference finding: /'

# Netlist copy
# Fill, decap and tap cells have no pins and no Liberty, so they go. The scan output port becomes a wire.
awk '
    BEGIN { header = 1 }
    /^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$/ { next }
    header && /^ *dft_scan_out,$/ { found++; next }
    header && /\);$/ { header = 0 }
    /^ *output \[31:0\] dft_scan_out;$/ { print " wire [31:0] dft_scan_out;"; found++; next }
    { print }
    END { exit found == 2 ? 0 : 1 }' "$netlist" > "$work/in/net.v" \
    || fail "no dft_scan_out port found to take off the netlist"
if grep -qE '^ *(FILLER|DECAP|TAPCELL)' "$work/in/net.v"; then
    fail "a fill, decap or tap cell has connections"
fi

# Job
liberty_list=$(printf "'%s', " "${liberty[@]}")
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|${liberty_list%, }|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    tools/equiv.job.yaml > "$work/job.yaml"

# Check
# Only exit 0 is a proof. 1 is a difference, 2 no answer (a budget or an open point), 3 to 5 a refused input.
cd "$work"
eqcheck --config job.yaml > run.log 2>&1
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
print(f"{report.get('verdict')}, {resources.get('wall_s', 0):.0f} s, {resources.get('peak_rss_mb', 0)} MB, {why}")
EOF
)
if [[ $status -ne 0 ]]; then
    fail "exit $status, $summary (see $work/run.log)"
fi
echo "EQUIV PASS: $netlist equals the RTL ($summary)"
