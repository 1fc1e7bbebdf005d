#!/usr/bin/env bash
# SRAM read data to the capture registers, through buffers and inverters only
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT_DIR:-build/checks/dout_trace}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "FAIL: $*"
  exit 1
}

command -v python3 >/dev/null || fail "python3 not found"
command -v yosys >/dev/null || fail "yosys not found"

# Final netlists of both levels, from the flow's build folder unless
# RUN_DIR points elsewhere
run=${RUN_DIR:-build}
top=$run/mfi_top/final.v
part=$run/mfi_part/final.v
for file in "$top" "$part"; do
  [ -s "$file" ] || fail "$file missing"
done

# Liberty files for pin directions and cell functions
liberty=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"
)
for file in "${liberty[@]}"; do
  [ -s "$file" ] || fail "$file missing"
done

# Both netlists in one JSON file, the cells as black boxes
rm -f "$out/netlist.json"
read_cells=$(printf 'read_liberty -lib %s; ' "${liberty[@]}")
timeout 300 yosys -q -l "$out/yosys.log" \
  -p "$read_cells read_verilog $part; read_verilog $top; write_json $out/netlist.json" \
  >/dev/null 2>&1 || fail "yosys could not read the netlists, see $out/yosys.log"
[ -s "$out/netlist.json" ] || fail "yosys wrote no netlist"

status=0
timeout 300 python3 scripts/dout_trace.py --netlist "$out/netlist.json" \
  "${liberty[@]/#/--liberty=}" --report "$out/report.txt" \
  >"$out/trace.log" 2>"$out/stderr.log" || status=$?
cat "$out/trace.log"
last=$(tail -n 1 "$out/trace.log")
if [ "$status" -ne 0 ]; then
  [[ $last == FAIL:* ]] && exit 1
  tail -5 "$out/stderr.log"
  fail "trace exited with status $status, see $out/stderr.log"
fi
[ "$last" = PASS ] || fail "trace gave no result"
