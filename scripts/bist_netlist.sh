#!/usr/bin/env bash
# Memory BIST on the assembled netlist, clean and with one faulty bank, each
# run started once from the pin and once over APB
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks/bist_netlist
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
export TMPDIR=/tmp

fail() {
  echo "bist_netlist: FAIL: $*"
  exit 1
}

for tool in openroad yosys iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# Databases of the stage in STAGE, by default the placed ones
stage=${STAGE:-place}
for block in mfi_part mfi_top; do
  [ -s "build/$block/$stage.odb" ] || fail "build/$block/$stage.odb missing"
done

# Netlists
for block in mfi_part mfi_top; do
  echo "read_db build/$block/$stage.odb" >"$out/$block.tcl"
  echo "write_verilog $out/$block.v" >>"$out/$block.tcl"
  openroad -no_init -no_splash -exit "$out/$block.tcl" >"$out/$block.netlist.log" 2>&1 \
    || fail "netlist of $block not written, see $out/$block.netlist.log"
done

# Cell models
source scripts/cell_models.sh
write_cell_models "$out" || fail "cell models not written, see $out/cells.log"

# Faulty bank: a copy of the kit's model whose read data bit STUCK_BIT is
# stuck at 1, switched on in one instance only by a defparam
fault_partition=2
fault_bank=1
fault_bit=13
mkdir -p "$out/fault"
sed -e '/^ *input \[31:0\] A_BIST_BM;/a\
    parameter STUCK_BIT = -1;\
    wire [31:0] core_dout;\
    assign A_DOUT = STUCK_BIT < 0 ? core_dout : core_dout | (32'"'"'d1 << STUCK_BIT);' \
  -e 's/\.A_DOUT(A_DOUT)/.A_DOUT(core_dout)/' \
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" >"$out/fault/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
[ "$(grep -c core_dout "$out/fault/RM_IHPSG13_1P_1024x32_c2_bm_bist.v")" -ge 3 ] \
  || fail "stuck bit not inserted into the copy of the bank model"
cat >"$out/fault/stuck_bit.v" <<EOF
module bist_fault;
  defparam bist_netlist_tb.dut.u_part$fault_partition.\\u_banks.g_bank[$fault_bank].u_bank.u_macro .STUCK_BIT = $fault_bit;
endmodule
EOF

# Compile both runs
common=("$out/cells.v" "$out/clock_gate.v" "$out/mfi_part.v" "$out/mfi_top.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tests/bist_netlist_tb.sv)
iverilog -g2012 -DFUNCTIONAL -o "$out/clean.vvp" -s bist_netlist_tb \
  "${common[@]}" "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" >"$out/clean.compile.log" 2>&1 \
  || { head -20 "$out/clean.compile.log"; fail "compilation failed, see $out/clean.compile.log"; }
iverilog -g2012 -DFUNCTIONAL -o "$out/fault.vvp" -s bist_netlist_tb -s bist_fault \
  "${common[@]}" "$out/fault/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$out/fault/stuck_bit.v" >"$out/fault.compile.log" 2>&1 \
  || { head -20 "$out/fault.compile.log"; fail "compilation failed, see $out/fault.compile.log"; }

# Both runs side by side. The clean run must pass and the faulty one must
# report that bank alone in BIST_FAIL. Arguments go to the clean run.
timeout 3600 vvp -n "$out/clean.vvp" "$@" >"$out/clean.log" 2>&1 &
clean_pid=$!
timeout 3600 vvp -n "$out/fault.vvp" +expect_fail=$((4 * fault_partition + fault_bank)) >"$out/fault.log" 2>&1 &
fault_pid=$!
clean_status=0
fault_status=0
wait $clean_pid || clean_status=$?
wait $fault_pid || fault_status=$?

result=0
for run in clean fault; do
  echo "$run run:"
  grep -E "^(PASS|FAIL|FIGURE|pin:|apb:)" "$out/$run.log" | sed 's/^/  /' || true
  status_name=${run}_status
  if [ "${!status_name}" -ne 0 ]; then
    echo "bist_netlist: FAIL: $run run exited with status ${!status_name}, see $out/$run.log"
    result=1
  elif ! grep -q "^PASS bist_netlist" "$out/$run.log"; then
    echo "bist_netlist: FAIL: $run run, see $out/$run.log"
    result=1
  fi
done
[ "$result" -eq 0 ] || exit 1
echo "bist_netlist: PASS"
