#!/usr/bin/env bash
# Scan shift through every chain of the placed netlists, in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/scan_shift}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
export TMPDIR=/tmp

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

for tool in openroad yosys iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# Databases of the stage in STAGE, by default the placed ones, from the
# flow's build folder unless RUN_DIR points elsewhere
stage=${STAGE:-place}
run=${RUN_DIR:-build}
for block in mfi_part mfi_top; do
  for file in "$run/$block/$stage.odb" "$run/$block/reports/scan_chains.rpt"; do
    [ -s "$file" ] || fail "$file missing"
  done
done

# Netlists, every sg13g2_slgcp_1 with its GATE pin tied low, so that a gate
# shifts only if its test enable opens it
for block in mfi_part mfi_top; do
  DATABASE=$run/$block/$stage.odb NETLIST=$out/$block.v \
    openroad -no_init -no_splash -exit scripts/scan_shift.tcl >"$out/$block.netlist.log" 2>&1 \
    || fail "netlist of $block not written, see $out/$block.netlist.log"
  gates=$(awk '/^clock gates tied low:/ {print $5}' "$out/$block.netlist.log")
  cells=$(grep -c '^ sg13g2_slgcp_1 ' "$out/$block.v" || true)
  tied=$(grep -c '^ sg13g2_slgcp_1 .*[.]GATE(scan_shift_gate_low)' "$out/$block.v" || true)
  [ -n "$gates" ] && [ "$gates" -gt 0 ] || fail "no clock gate found in $block"
  [ "$cells" -eq "$gates" ] && [ "$tied" -eq "$gates" ] \
    || fail "$block: $gates gates tied in the database, $tied of $cells in the netlist"
  echo "$block: GATE held low on $gates clock gates"
done

# Cell models
source scripts/cell_models.sh
write_cell_models "$out" || fail "cell models not written, see $out/cells.log"

# Chain lengths: the top's chains 0 and 1, then partition p's chains 0 and
# 1 as chains 2p + 2 and 2p + 3
lengths=()
for chain in 0 1; do
  length=$(awk -v c=$chain '$1 == "chain" && $2 == c {print $4}' "$run/mfi_top/reports/scan_chains.rpt")
  [ -n "$length" ] || fail "no chain $chain in $run/mfi_top/reports/scan_chains.rpt"
  lengths+=("+length$chain=$length")
done
for partition in 0 1 2 3; do
  for chain in 0 1; do
    length=$(awk -v c=$chain '$1 == "chain" && $2 == c {print $4}' "$run/mfi_part/reports/scan_chains.rpt")
    [ -n "$length" ] || fail "no chain $chain in $run/mfi_part/reports/scan_chains.rpt"
    lengths+=("+length$((2 * partition + 2 + chain))=$length")
  done
done

# Compile with the kit's SRAM models, and shift
sram=$kit/sg13g2_sram/verilog
iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s scan_shift_tb \
  "$out/cells.v" "$out/clock_gate.v" "$out/mfi_part.v" "$out/mfi_top.v" \
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/scan_shift_tb.sv >"$out/compile.log" 2>&1 \
  || { head -20 "$out/compile.log"; fail "compilation failed, see $out/compile.log"; }

# Arguments go to the simulation ahead of the lengths, so +length<c>=N
# overrides one
status=0
timeout 900 vvp -n "$out/sim.vvp" "$@" "${lengths[@]}" >"$out/sim.log" 2>&1 || status=$?
grep -vE "finish called" "$out/sim.log" | head -60 || true
[ "$status" -eq 0 ] || fail "simulation exited with status $status, see $out/sim.log"
grep -q "^PASS scan_shift" "$out/sim.log" || fail "see $out/sim.log"
echo "scan_shift: PASS"
