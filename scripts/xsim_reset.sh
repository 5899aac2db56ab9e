#!/usr/bin/env bash
# Four-state reset simulation of the core

set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/xsim_reset.sh [--patch FILE] [--work DIR] [NETLIST...]"
    echo "  with no NETLIST the RTL of design.json is simulated"
    echo "  --patch FILE  apply FILE (patch -p1) to a copy of the RTL first"
    echo "  --work DIR    scratch folder, by default build/checks/xsim/rtl or netlist"
}

fail() {
    echo "xsim_reset: FAIL $*"
    exit 1
}

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BENCH=tests/xsim/dep_core_xsim_tb.sv
BENCH_TOP=dep_core_xsim_tb
TIME_LIMIT=${XSIM_TIME_LIMIT:-900}

patch_file=""
work=""
netlists=()
while [ $# -gt 0 ]; do
    case "$1" in
        --patch) [ $# -ge 2 ] || { usage; fail "--patch needs a file"; }; patch_file=$2; shift 2 ;;
        --work) [ $# -ge 2 ] || { usage; fail "--work needs a folder"; }; work=$2; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        -*) usage; fail "unknown option $1" ;;
        *) netlists+=("$1"); shift ;;
    esac
done

if [ ${#netlists[@]} -gt 0 ]; then
    mode=netlist
else
    mode=rtl
fi
[ -n "$patch_file" ] && [ "$mode" = netlist ] && fail "--patch applies to the RTL, not to netlists"
work=${work:-build/checks/xsim/$mode}

# Check the tools and the kit files
for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -n "$patch_file" ] && { command -v patch >/dev/null || fail "patch is not on PATH"; }
cells_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
fakeram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
kit_cells=("$cells_dir"/asap7sc7p5t_*_RVT_*.v)
[ -f "${kit_cells[0]}" ] || fail "no ASAP7 cell models in $cells_dir"
[ -f "$fakeram" ] || fail "no fakeram_256x128 model at $fakeram"
[ -f "$BENCH" ] || fail "no testbench at $BENCH"
for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "missing netlist $netlist"
done

rm -rf "$work"
mkdir -p "$work/models" "$work/sources" || fail "cannot create $work"
echo "xsim_reset: $mode simulation in $work"

# Derive the LVT and SLVT models from the RVT ones, since the kit ships
# only RVT models and the flavours differ in timing alone
for vt in L SL; do
    for model in "${kit_cells[@]}"; do
        name=$(basename "$model")
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$model" > "$work/models/${name/_RVT_/_${vt}VT_}"
    done
done

# Drop the specify block of the SRAM model. Icarus rejects its edge path,
# which has no data source, and the bench runs without delays anyway.
sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$fakeram" > "$work/models/fakeram_256x128.v"
grep -q '^module fakeram_256x128' "$work/models/fakeram_256x128.v" || fail "cannot prepare $fakeram"
models=("${kit_cells[@]}" "$work"/models/asap7sc7p5t_*.v "$work/models/fakeram_256x128.v")

# Design sources
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json"
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no files"
for file in "${rtl_files[@]}"; do
    [ -f "$file" ] || fail "missing RTL file $file"
done

if [ "$mode" = rtl ]; then
    if [ -n "$patch_file" ]; then
        [ -f "$patch_file" ] || fail "missing patch $patch_file"
        echo "xsim_reset: applying $patch_file to a copy of the RTL"
        for file in "${rtl_files[@]}"; do
            mkdir -p "$work/sources/$(dirname "$file")"
            cp "$file" "$work/sources/$file"
        done
        patch -p1 -d "$work/sources" < "$patch_file" || fail "patch $patch_file does not apply"
        sources=("${rtl_files[@]/#/$work/sources/}")
    else
        sources=("${rtl_files[@]}")
    fi
    echo "xsim_reset: ${#sources[@]} RTL files from design.json"
else
    # Copy the netlists first, since the flow may rewrite them during the run
    sources=()
    for netlist in "${netlists[@]}"; do
        copy="$work/sources/$(echo "$netlist" | tr '/' '_')"
        cp "$netlist" "$copy" || fail "cannot copy $netlist"
        echo "xsim_reset: netlist $netlist, $(wc -l < "$copy") lines, written $(date -r "$netlist" '+%F %T')"
        sources+=("$copy")
    done
    # The kit has no model of this SRAM, so the project's stands in, as in the RTL
    sources+=(rtl/fakeram7_64x256.sv)
fi

# Compile
printf '+timescale+1ns/1ps\n' > "$work/command.f"
# The RTL keeps the internal reset names, which the bench then watches
[ "$mode" = rtl ] && printf '+define+XSIM_RTL\n' >> "$work/command.f"
echo "xsim_reset: compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -s "$BENCH_TOP" -o "$work/sim.vvp" -c "$work/command.f" \
    "$BENCH" "${sources[@]}" "${models[@]}" > "$work/compile.log" 2>&1
status=$?
notes=$(grep -c 'sorry:\|warning:' "$work/compile.log")
if [ $status -ne 0 ]; then
    grep -v 'sorry:\|warning:' "$work/compile.log" | head -n 20
    fail "compile error (exit $status), see $work/compile.log"
fi
echo "xsim_reset: compiled, $notes tool notes in $work/compile.log"

# Simulate
timeout "$TIME_LIMIT" vvp -n "$work/sim.vvp" 2>&1 | tee "$work/sim.log"
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $TIME_LIMIT s"
[ $status -ne 0 ] && fail "simulation ended with exit $status"

# Verdict from the bench's own summary
summary=$(grep -E '^xsim: [0-9]+ clk cycles after rst_n' "$work/sim.log" | tail -n 1)
[ -n "$summary" ] || fail "the bench printed no summary"
core_cycles=$(echo "$summary" | sed -E 's/^xsim: ([0-9]+) clk cycles after rst_n, ([0-9]+) after reg_rst_n.*/\1/')
reg_cycles=$(echo "$summary" | sed -E 's/^xsim: ([0-9]+) clk cycles after rst_n, ([0-9]+) after reg_rst_n.*/\2/')
unknown=$(echo "$summary" | sed -E 's/.* ([0-9]+) unknown$/\1/')
[ "$core_cycles" -gt 0 ] && [ "$reg_cycles" -gt 0 ] || fail "no cycles checked"
figures="$core_cycles clk cycles after rst_n, $reg_cycles after reg_rst_n, $unknown unknown samples"
if grep -q '^XSIM FAIL' "$work/sim.log" || ! grep -q '^XSIM PASS' "$work/sim.log"; then
    fail "$mode: $figures"
fi
echo "xsim_reset: PASS $mode: $figures"
