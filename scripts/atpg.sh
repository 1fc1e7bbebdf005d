#!/bin/bash
# Stuck-at patterns and fault grading of mfi_top from the final netlists
set -uo pipefail
cd "$(dirname "$0")/.."

ATPG_BUILD=${ATPG_BUILD:-build}
OUT=${ATPG_OUT:-build/atpg}
THREADS=${ATPG_THREADS:-5}
GOAL=${ATPG_GOAL:-95.0}
# Address space cap of each generator run; a run that reaches it fails.
# Time limits stop a run that hangs; a stopped step fails.
GENERATOR_CAP_GB=${ATPG_GENERATOR_CAP_GB:-10}
GENERATOR_LIMIT=${ATPG_GENERATOR_LIMIT:-40m}
GRADER_LIMIT=${ATPG_GRADER_LIMIT:-20m}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
LIBERTY=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
BANK_LIB=$KIT/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
TABLE_LIB=$KIT/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
CHAIN_MAP=${ATPG_CHAIN_MAP:-runs/scan_chain_map.txt}
TOOLS=build/tools/bin

model_args=(--part-netlist "$ATPG_BUILD/mfi_part/final.v" --top-netlist "$ATPG_BUILD/mfi_top/final.v"
  --liberty "$LIBERTY" --macro-liberty "$BANK_LIB" --macro-liberty "$TABLE_LIB" --chain-map "$CHAIN_MAP")

failed=()
mkdir -p "$OUT/logs"
steps=$OUT/steps.txt
printf '%-22s %10s %12s %s\n' step "wall (s)" "peak (MB)" status > "$steps"

# One step under GNU time; its wall time and peak memory go to steps.txt
step() {
  local name=$1
  shift
  local log=$OUT/logs/$name.log
  /usr/bin/time -v -o "$OUT/logs/$name.time" "$@" > "$log" 2>&1
  local status=$?
  local wall peak
  wall=$(awk -F': ' '/Elapsed \(wall clock\)/ {n = split($2, t, ":"); s = 0; for (i = 1; i <= n; i++) s = s * 60 + t[i]; printf "%.1f", s}' "$OUT/logs/$name.time")
  peak=$(awk -F': ' '/Maximum resident set size/ {printf "%.0f", $2 / 1024}' "$OUT/logs/$name.time")
  local result=ok
  if [ $status -ne 0 ]; then
    result="FAILED (exit $status)"
    if grep -q -E "memory allocation|capacity overflow|Cannot allocate" "$log"; then
      result="FAILED at the memory cap"
    elif [ $status -eq 124 ]; then
      result="FAILED at the time limit"
    fi
    failed+=("$name")
  fi
  printf '%-22s %10s %12s %s\n' "$name" "${wall:-?}" "${peak:-?}" "$result" >> "$steps"
  echo "atpg: $name: ${wall:-?} s, ${peak:-?} MB, $result"
  return $status
}

finish() {
  echo
  cat "$steps"
  if [ ${#failed[@]} -gt 0 ]; then
    echo "atpg: FAIL: steps failed: ${failed[*]}"
    exit 1
  fi
}

plants() {
  local dir=$OUT/plants
  mkdir -p "$dir"
  local shown=0
  for plant in undefined_cell:"not defined in the Liberty" off_chain:"flops are on no scan chain"; do
    local name=${plant%%:*} expected=${plant#*:}
    if python3 scripts/atpg_model.py --level mfi_part --part-netlist "tests/atpg/$name.v" --liberty "$LIBERTY" \
        --chain-map tests/atpg/chain_map.txt --out "$dir/$name" > "$dir/$name.log" 2>&1; then
      echo "atpg: plant $name: the model writer passed it"
    elif grep -q "$expected" "$dir/$name.log"; then
      echo "atpg: plant $name: shown ($(grep ERROR "$dir/$name.log"))"
      shown=$((shown + 1))
    else
      echo "atpg: plant $name: failed for another reason: $(tail -1 "$dir/$name.log")"
    fi
  done

  # The grader against a chain map that lost one flop
  local missing
  missing=$(awk '!/^#/ && NF == 4 {print $3; exit}' "$CHAIN_MAP")
  # The chain closes up behind the removed flop, so the map stays well formed
  awk -v flop="$missing" '
    /^#/ || NF != 4 {print; next}
    $3 == flop {gone = $1; next}
    $1 == gone {$2 = $2 - 1}
    {print}' "$CHAIN_MAP" > "$dir/chain_map_missing_flop.txt"
  if [ ! -f "$OUT/block.pat" ]; then
    echo "atpg: plant off_chain_map: needs a finished run ($OUT/block.pat)"
  elif "$TOOLS/mfi_atpg" grade --models "$OUT/model" --patterns "$OUT/block.pat" \
      --part "$OUT/gen/mfi_part.test" --top "$OUT/gen/mfi_top.test" \
      --chain-map "$dir/chain_map_missing_flop.txt" --out "$dir/off_chain_map" --threads "$THREADS" \
      > "$dir/off_chain_map.log" 2>&1; then
    echo "atpg: plant off_chain_map: the grader passed it"
  elif grep -q -F "on no chain of the chain map, first $missing" "$dir/off_chain_map.log"; then
    echo "atpg: plant off_chain_map: shown ($(grep ERROR "$dir/off_chain_map.log"))"
    shown=$((shown + 1))
  else
    echo "atpg: plant off_chain_map: failed for another reason: $(tail -1 "$dir/off_chain_map.log")"
  fi
  if [ $shown -eq 3 ]; then
    echo "atpg: plants: PASS, 3 of 3 shown"
  else
    echo "atpg: plants: FAIL, $shown of 3 shown"
    exit 1
  fi
}

if [ "${1:-}" = "--plants" ]; then
  plants
  exit 0
fi

for netlist in "$ATPG_BUILD/mfi_part/final.v" "$ATPG_BUILD/mfi_top/final.v" "$LIBERTY" "$BANK_LIB" "$TABLE_LIB" "$CHAIN_MAP"; do
  if [ ! -f "$netlist" ]; then
    echo "atpg: FAIL: missing input $netlist"
    exit 1
  fi
done

# Tools
step install scripts/install_tools.sh || finish

# Test models of both levels and of the whole block
step model_mfi_part python3 scripts/atpg_model.py --level mfi_part "${model_args[@]}" --out "$OUT/model" &
step model_mfi_top python3 scripts/atpg_model.py --level mfi_top "${model_args[@]}" --out "$OUT/model" &
step model_block python3 scripts/atpg_model.py --level block "${model_args[@]}" --out "$OUT/model" &
wait
if [ ${#failed[@]} -gt 0 ] || grep -q FAILED "$steps"; then
  failed+=(model)
  finish
fi

# Generator per level, both at once. Beside them the grader's simulator is
# checked against quaigh's on random patterns, and its proofs against
# quaigh's miter of the whole top (a partition's miter takes seconds a fault).
mkdir -p "$OUT/gen"
cap=$((GENERATOR_CAP_GB * 1024 * 1024 * 1024))
for level in mfi_part mfi_top; do
  step "generate_$level" timeout "$GENERATOR_LIMIT" prlimit --as=$cap "$TOOLS/quaigh" atpg "$OUT/model/${level}_gen.bench" \
    -o "$OUT/gen/$level.test" &
done
(
  for level in mfi_part mfi_top block; do
    step "selftest_$level" "$TOOLS/mfi_atpg" selftest --models "$OUT/model" --level $level --faults 2000 || exit 1
  done
  step proofs_mfi_top "$TOOLS/mfi_atpg" proofs --models "$OUT/model" --level mfi_top --faults 100
) &
wait
for log in "$OUT"/logs/selftest_*.log "$OUT"/logs/proofs_*.log; do
  grep -h -E "^(selftest|proofs)" "$log" | sed 's/^/atpg: /'
done
if grep -q FAILED "$steps"; then
  failed+=(generate)
  finish
fi
for level in mfi_part mfi_top; do
  grep -a -o "Kept [0-9]* patterns, detecting [0-9/]* faults ([0-9.]*% coverage)" "$OUT/logs/generate_$level.log" \
    | sed "s/^/atpg: $level generator: /"
done

# Merge and grade
step merge timeout "$GRADER_LIMIT" "$TOOLS/mfi_atpg" merge --models "$OUT/model" --part "$OUT/gen/mfi_part.test" \
  --top "$OUT/gen/mfi_top.test" --out "$OUT/block.pat" --threads "$THREADS" || finish
step grade timeout "$GRADER_LIMIT" "$TOOLS/mfi_atpg" grade --models "$OUT/model" --patterns "$OUT/block.pat" \
  --part "$OUT/gen/mfi_part.test" --top "$OUT/gen/mfi_top.test" \
  --chain-map "$CHAIN_MAP" --out "$OUT" --threads "$THREADS" || finish

cat "$OUT/coverage.txt"
cat "$steps" >> "$OUT/coverage.txt"
grep -h "^FIGURE" "$OUT/logs/merge.log" "$OUT/logs/grade.log"
echo "FIGURE atpg_wall_seconds $SECONDS"
finish
coverage=$(awk '/^FIGURE atpg_test_coverage/ {print $3}' "$OUT/logs/grade.log")
if [ -z "$coverage" ]; then
  echo "atpg: FAIL: no coverage figure in the grader's log"
  exit 1
fi
if awk -v c="$coverage" -v g="$GOAL" 'BEGIN {exit !(c >= g)}'; then
  echo "atpg: PASS (test coverage $coverage% against a goal of $GOAL%)"
else
  echo "atpg: FAIL: test coverage $coverage% is below the goal of $GOAL% (causes by class and unit in $OUT/coverage.txt)"
  exit 1
fi
