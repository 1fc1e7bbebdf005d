#!/usr/bin/env bash
# Bad inputs for scripts/scan_patterns.sh, each of which must make it fail
# with its own reason:
#   broken_chain  one flop's scan input tied low (tests/faults/scan_broken_chain.txt)
#   flipped_bit   one expected unload bit flipped in a copy of the STIL file
#   net_force     a fault forced on its cell's input port, which the
#                 simulator applies to the whole net, is missed where the
#                 same fault tied at the pin is caught (tests/faults/scan_net_force.txt)
set -euo pipefail
cd "$(dirname "$0")/../.."

failed=0
check() {
  local plant=$1 reason=$2 other=${3:-}
  local log=build/checks/scan_patterns_plant_$plant.log
  mkdir -p build/checks
  if scripts/scan_patterns.sh --plant "$plant" >"$log" 2>&1; then
    echo "FAIL scan_patterns_plants: $plant passed, see $log"
    failed=1
  elif grep -q "^scan_patterns: FAIL: .*$reason" "$log" \
    && { [ -z "$other" ] || ! grep -q "^scan_patterns: FAIL: .*$other" "$log"; }; then
    grep -E "^(plant|mismatch|net_force|tie):" "$log" | head -4
    echo "caught $plant: $(grep '^scan_patterns: FAIL' "$log")"
  else
    echo "FAIL scan_patterns_plants: $plant failed for another reason, see $log"
    failed=1
  fi
}

check broken_chain "mismatches"
check flipped_bit "1 mismatches"
check net_force "not caught when its net is forced" "not caught with its pin tied"
[ $failed -eq 0 ] || exit 1
echo "scan_patterns_plants: PASS"
