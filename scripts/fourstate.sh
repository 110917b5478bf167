#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$platform/verilog/stdcell
out=${FOURSTATE_OUT:-build/checks/fourstate}
patch_file=""
netlist=""
while [ $# -gt 0 ]; do
    case $1 in
        --patch) patch_file=$2; shift 2 ;;
        *) netlist=$1; shift ;;
    esac
done

fail() {
    echo "FOURSTATE FAIL: $*"
    exit 1
}

for tool in iverilog vvp yosys patch; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" $patch_file $netlist; do
    [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"

# design under test
if [ -n "$netlist" ]; then
    # The kit ships RVT models only, and the other flavors share their function.
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/dut.v"
    models=("$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v")
else
    sources=rtl
    if [ -n "$patch_file" ]; then
        cp -r rtl "$out/rtl"
        patch -s -d "$out" -p1 < "$patch_file" || fail "$patch_file does not apply"
        sources=$out/rtl
    fi
    # Icarus reads neither packed-array parameters nor case inside, so the
    # RTL is elaborated by the Yosys SystemVerilog frontend and simulated as
    # the Verilog it writes, with the macros left to their models.
    yosys -q -l "$out/yosys.log" -p "
        read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
        read_slang $sources/*.sv models/*.sv --top hai \
            --blackboxed-module fakeram7_64x256 --blackboxed-module fakeregfile_64x64
        bwmuxmap
        write_verilog -noattr $out/dut.v" >/dev/null || fail "yosys could not elaborate the RTL, see $out/yosys.log"
    models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
fi

# compile and run
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
    scripts/fourstate_tb.sv "$out/dut.v" models/*.sv "${models[@]}" > "$out/iverilog.log" 2>&1 \
    || { cat "$out/iverilog.log"; fail "iverilog could not build the testbench"; }
timeout 600 vvp -n "$out/fourstate.vvp" > "$out/fourstate.log" 2>&1 || true
cat "$out/fourstate.log"

verdict=$(grep -E '^FOURSTATE (PASS|FAIL)$' "$out/fourstate.log" | tail -1 || true)
[ "$verdict" = "FOURSTATE PASS" ] || fail "see $out/fourstate.log"
