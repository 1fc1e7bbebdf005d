#!/usr/bin/env bash
# Four-state reset simulation of mfi_top and its partitions in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks/reset_xprop
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "reset_xprop: FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/mfi_top.json"))["files"]))') \
  || fail "cannot read designs/mfi_top.json"

# Compile with the kit's clock-gate cell and SRAM models. Icarus notes
# "sorry: ifnone" on the cells' specify blocks, which are left out of the
# console.
iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s reset_xprop_tb \
  $rtl \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -l "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -l "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  tests/reset_xprop_tb.sv >"$out/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$out/compile.log" | head -20; fail "compilation failed, see $out/compile.log"; }

# Simulate. Arguments are passed on as plusargs, for example
# +apb_reset_cycles=0 to leave presetn out.
status=0
timeout 600 vvp -n "$out/sim.vvp" "$@" >"$out/sim.log" 2>&1 || status=$?
grep -E "^(PASS|FAIL)" "$out/sim.log" | head -40 || true
[ "$status" -eq 0 ] || fail "simulation exited with status $status, see $out/sim.log"
grep -q "^PASS reset_xprop" "$out/sim.log" || fail "see $out/sim.log"
echo "reset_xprop: PASS"
