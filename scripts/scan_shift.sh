#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=${SCAN_OUT:-build/checks/scan}
database=${1:?"usage: scripts/scan_shift.sh DATABASE.odb CHAIN_TABLE"}
table=${2:?"usage: scripts/scan_shift.sh DATABASE.odb CHAIN_TABLE"}

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

for tool in openroad iverilog vvp; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "$database" "$table" "$cells/empty.v"; do
    [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"

# netlist
DATABASE=$database NETLIST=$out/written.v openroad -no_init -no_splash -exit scripts/scan_netlist.tcl \
    > "$out/openroad.log" 2>&1 || fail "openroad could not write the netlist, see $out/openroad.log"

# The kit ships RVT models only, and the other flavors share their function.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$out/written.v" > "$out/dut.v"

# chain table
awk 'NR > 1 {
        if (NF < 3 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/) { bad = 1; exit }
        print $1, $2, $3; rows++
     }
     END { if (bad || rows != 16) exit 1 }' "$table" > "$out/chains.txt" \
    || fail "$table does not hold 16 readable chain rows"

# compile and shift
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
    scripts/scan_shift_tb.sv "$out/dut.v" models/*.sv "$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v" \
    > "$out/iverilog.log" 2>&1 || { grep -v ifnone "$out/iverilog.log"; fail "iverilog could not build the bench"; }
timeout 1800 vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" > "$out/scan_shift.log" 2>&1 || true
cat "$out/scan_shift.log"

verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$out/scan_shift.log" | tail -1 || true)
[ "$verdict" = "SCAN PASS" ] || fail "see $out/scan_shift.log"
