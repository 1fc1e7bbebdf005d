#!/usr/bin/env bash
# Scan patterns as STIL, applied to the routed netlists of both levels
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan_patterns: FAIL: $*"
  exit 1
}

usage="usage: scripts/scan_patterns.sh [--dev] [--no-faults] [--plant broken_chain|flipped_bit|net_force] [--find-masked]"
dev=0
find_masked=0
check_faults=1
plant=""
while [ $# -gt 0 ]; do
  case $1 in
    --dev) dev=1 ;;
    --no-faults) check_faults=0 ;;
    --find-masked) find_masked=1 ;;
    --plant)
      [ $# -ge 2 ] || fail "$usage"
      plant=$2
      shift
      ;;
    *) fail "$usage" ;;
  esac
  shift
done
case $plant in
  "" | broken_chain | flipped_bit | net_force) ;;
  *) fail "no plant $plant; $usage" ;;
esac

for tool in python3 iverilog vvp timeout /usr/bin/time; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"

# Inputs. RUN_DIR points at another build folder, for example a release run's.
run=${RUN_DIR:-build}
top=$run/mfi_top/final.v
part=$run/mfi_part/final.v
chain_map=${SCAN_MAP:-runs/scan_chain_map.txt}
patterns=${PATTERNS:-build/atpg/patterns.txt}
faults=${FAULTS:-build/atpg/faults.txt}
jobs=${JOBS:-6}
serial=${SERIAL:-4}
sample=${SAMPLE:-240}
seed=${SEED:-20}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
for file in "$top" "$part" "$chain_map" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -s "$file" ] || fail "$file missing"
done

if [ $dev -eq 1 ]; then
  work=build/checks/scan_patterns_dev
  stil=build/atpg_dev/mfi_top.stil
  check_faults=0
elif [ -n "$plant" ]; then
  work=build/checks/scan_patterns_plant_$plant
  stil=$work/mfi_top.stil
elif [ $find_masked -eq 1 ]; then
  work=build/checks/scan_patterns_masked
  stil=$work/mfi_top.stil
else
  work=build/checks/scan_patterns
  stil=build/atpg/mfi_top.stil
fi
rm -rf "$work"
mkdir -p "$work" "$(dirname "$stil")"
steps=$work/steps.txt
printf "%-22s %10s %10s %16s\n" step "wall s" processes "peak MB each" >"$steps"
export TMPDIR=/tmp

# A step with its wall time and peak memory
timed() {
  local name=$1
  shift
  local status=0
  /usr/bin/time -f "%e %M" -o "$work/$name.time" "$@" >"$work/$name.log" 2>&1 || status=$?
  # time puts a line of its own ahead of the figures when the command fails
  read -r seconds kilobytes < <(tail -1 "$work/$name.time") || true
  printf "%-22s %10s %10s %16s\n" "$name" "${seconds:-?}" 1 "$(( ${kilobytes:-0} / 1024 ))" >>"$steps"
  return $status
}

# Bench runs over a folder of vector files, JOBS at a time, the serial
# segments first since they take longest
simulate() {
  local name=$1 image=$2 vectors=$3 logs=$4
  local started
  started=$(date +%s.%N)
  mkdir -p "$logs"
  ls "$vectors"/serial_*.vec "$vectors"/parallel_*.vec 2>/dev/null \
    | xargs -r -P "$jobs" -I {} sh -c \
      'log='"$logs"'/$(basename {} .vec).log; /usr/bin/time -f "%e %M" -o $log.time timeout 5400 vvp -n '"$image"' +vectors={} >$log 2>&1' \
    || true
  local peak
  peak=$(cat "$logs"/*.time 2>/dev/null | awk 'NF == 2 && $2 > peak {peak = $2} END {print int(peak / 1024)}')
  printf "%-22s %10.1f %10s %16s\n" "$name" "$(echo "$(date +%s.%N) - $started" | bc)" "$jobs" "$peak" >>"$steps"
}

# Bench on the given netlists with the include files of a vector folder
compile_bench() {
  local name=$1 vectors=$2 image=$3
  shift 3
  timed "$name" iverilog -g2012 -DFUNCTIONAL -I "$vectors" -o "$image" -s scan_patterns_tb \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$@" \
    "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/scan_patterns_tb.sv \
    || fail "compilation failed, see $work/$name.log"
}

netlists=("$part" "$top")

# Development patterns: random loads and forces, with expected values from
# one direct-load run with the macros' read data unknown
if [ $dev -eq 1 ]; then
  patterns=$work/dev/patterns.txt
  mkdir -p "$work/dev"
  timed dev_raw python3 scripts/scan_dev_patterns.py raw --netlist "$top" --map "$chain_map" \
    --count "${DEV_COUNT:-24}" --out "$work/dev/raw.txt" || fail "see $work/dev_raw.log"
  timed dev_stil python3 scripts/stil_write.py --patterns "$work/dev/raw.txt" --map "$chain_map" \
    --netlist "$top" --out "$work/dev/raw.stil" || fail "see $work/dev_stil.log"
  timed dev_read python3 scripts/stil_read.py "$work/dev/raw.stil" --out "$work/dev/vectors" \
    --no-serial --shards "$jobs" || fail "see $work/dev_read.log"
  timed dev_tasks python3 scripts/scan_netlist.py bench --top "$top" --part "$part" \
    --cells "$work/dev/vectors/cells.txt" --out "$work/dev/vectors/cells.svh" || fail "see $work/dev_tasks.log"
  compile_bench dev_compile "$work/dev/vectors" "$work/dev/sim.vvp" "${netlists[@]}"
  started=$(date +%s.%N)
  ls "$work"/dev/vectors/parallel_*.vec | xargs -P "$jobs" -I {} sh -c \
    'vvp -n '"$work"'/dev/sim.vvp +vectors={} +unknown_macros +record='"$work"'/dev/record_$(basename {} .vec).txt >'"$work"'/dev/record_$(basename {} .vec).log 2>&1' \
    || fail "a recording run failed, see $work/dev/record_*.log"
  printf "%-22s %10.1f %10s %16s\n" dev_record "$(echo "$(date +%s.%N) - $started" | bc)" "$jobs" "-" >>"$steps"
  timed dev_fill python3 scripts/scan_dev_patterns.py fill --netlist "$top" --map "$chain_map" \
    --raw "$work/dev/raw.txt" --records "$work"/dev/record_parallel_*.txt --out "$patterns" \
    || fail "see $work/dev_fill.log"
  rm -f "$work/dev/sim.vvp"
fi
[ -s "$patterns" ] || fail "$patterns missing"

# STIL
timed stil_write python3 scripts/stil_write.py --patterns "$patterns" --map "$chain_map" --netlist "$top" \
  --out "$stil" || { cat "$work/stil_write.log"; fail "STIL not written"; }
cat "$work/stil_write.log"

# Flipped bit: the first compared unload bit of chain 3 in the first
# pattern after the serial ones, whose unload the next pattern's call holds
only=()
if [ "$plant" = flipped_bit ]; then
  target=$serial
  python3 - "$stil" "$((target + 1))" <<'PYTHON' >"$work/plant.txt" || fail "no bit to flip"
import re, sys
path, call = sys.argv[1], sys.argv[2]
text = open(path).read()
start = text.index(f'"pattern {call}": Call "load_unload"')
data = re.compile(r'"so3" = ([LHX\s]+);').search(text, start)
offset = next(index for index in range(data.start(1), data.end(1)) if text[index] in "LH")
flipped = {"L": "H", "H": "L"}[text[offset]]
open(path, "w").write(text[:offset] + flipped + text[offset + 1:])
print(f"plant flipped_bit: unload of pattern {int(call) - 1}, chain 3, STIL offset {offset}, expected bit set to {flipped}")
PYTHON
  cat "$work/plant.txt"
  only=(--only "$target")
fi

# Vectors
vectors=$work/vectors
read_args=(--serial "$serial" --shards "$((jobs * 4))")
[ "$check_faults" -eq 1 ] && read_args+=(--singles "$work/singles")
case $plant in
  broken_chain) read_args=(--serial 0 --shards 1 --only 0) ;;
  flipped_bit) read_args=(--no-serial --shards 1 "${only[@]}") ;;
  net_force) read_args=(--no-serial --shards 1 --only 0 --singles "$work/singles") ;;
esac
[ $find_masked -eq 1 ] && read_args=(--no-serial --shards 1 --only 0 --singles "$work/singles")
timed stil_read python3 scripts/stil_read.py "$stil" --out "$vectors" "${read_args[@]}" \
  || { cat "$work/stil_read.log"; fail "STIL not read"; }
cat "$work/stil_read.log"

# Broken chain: one flop's scan input tied low in a copy of the netlists
problems=()
if [ "$plant" = broken_chain ]; then
  read -r chain position pin value < <(grep -v "^#" tests/faults/scan_broken_chain.txt)
  [ "$chain" -lt 2 ] || fail "the broken chain plant must be on a chain of the top"
  cell=$(awk -v c="$chain" -v p="$position" '$1 == c && $2 == p {print $3}' "$vectors/cells.txt")
  [ -n "$cell" ] || fail "no flop at chain $chain position $position"
  python3 scripts/scan_netlist.py tie --top "$top" --part "$part" --fault "$cell" "$pin" "$value" \
    --out-top "$work/mfi_top.v" --out-part "$work/mfi_part_fault.v" >"$work/plant.txt"
  echo "plant broken_chain: chain $chain position $position, $(cat "$work/plant.txt")"
  top=$work/mfi_top.v
  netlists=("$part" "$top")
fi

# Scan paths in the netlists under test
if ! timed scan_paths python3 scripts/scan_netlist.py paths --top "$top" --part "$part" --cells "$vectors/cells.txt"; then
  grep -E "^miss|FAIL" "$work/scan_paths.log" | head -5
  problems+=("scan paths, see $work/scan_paths.log")
else
  cat "$work/scan_paths.log"
fi

# Bench
timed bench_tasks python3 scripts/scan_netlist.py bench --top "$top" --part "$part" \
  --cells "$vectors/cells.txt" --signals "$vectors/signals.txt" --out "$vectors/cells.svh" \
  || { cat "$work/bench_tasks.log"; fail "bench tasks not written"; }
image=$work/sim.vvp
compile_bench compile "$vectors" "$image" "${netlists[@]}"

# Candidates for the net force plant: detected faults on input pins of nets
# with other loads, each forced on its cell's port, and those that no
# mismatch shows tied at the pin alone
if [ $find_masked -eq 1 ]; then
  total=$(awk '$1 == "patterns" {print $2}' "$vectors/summary.txt")
  timed find_masked python3 scripts/scan_faults.py masked --faults "$faults" --patterns "$total" \
    --top "$top" --part "$part" --candidates "${CANDIDATES:-3000}" --seed "${SEED:-7}" --jobs "$jobs" \
    --work "$work/masked" --vectors "$work/singles" --bench-dir "$vectors" || fail "see $work/find_masked.log"
  grep -E "^(net force|masked|STEP)" "$work/find_masked.log"
  exit 0
fi

# Net force: the planted fault once forced on its cell's input port, which
# forces the whole net, and once tied at the pin in a netlist copy
if [ "$plant" = net_force ]; then
  fault_line=$(grep -v "^#" tests/faults/scan_net_force.txt | head -1)
  read -r -a fault <<<"$fault_line"
  [ ${#fault[@]} -eq 5 ] || fail "tests/faults/scan_net_force.txt holds no fault line"
  total=$(awk '$1 == "patterns" {print $2}' "$vectors/summary.txt")
  for method in net_force tie; do
    status=0
    timed "fault_$method" python3 scripts/scan_faults.py sample --faults "$faults" --patterns "$total" \
      --top "$top" --part "$part" --fault "${fault[@]}" --method "$method" --jobs 1 \
      --work "$work/faults_$method" --vectors "$work/singles" --bench-dir "$vectors" || status=$?
    grep -E "^(caught|missed|FIGURE fault_sample)" "$work/fault_$method.log" | sed "s/^/$method: /"
    if [ "$method" = net_force ] && [ $status -ne 0 ]; then
      problems+=("the fault $fault_line is not caught when its net is forced")
    elif [ $status -ne 0 ]; then
      problems+=("the fault $fault_line is not caught with its pin tied, see $work/fault_$method.log")
    fi
  done
  cat "$steps"
  [ ${#problems[@]} -eq 0 ] || fail "$(printf '%s; ' "${problems[@]}")"
  echo "scan_patterns: PASS"
  exit 0
fi

# Patterns
simulate simulate "$image" "$vectors" "$work/logs"
rm -f "$image"
if ! python3 scripts/scan_results.py --vectors "$vectors" --logs "$work/logs" >"$work/results.log" 2>&1; then
  problems+=("$(grep FAIL "$work/results.log" | head -1)")
fi
cat "$work/results.log"

# Fault sample: each fault tied at its pin and run with its pattern
if [ "$check_faults" -eq 1 ] && [ -z "$plant" ]; then
  [ -s "$faults" ] || fail "$faults missing"
  total=$(awk '$1 == "patterns" {print $2}' "$vectors/summary.txt")
  status=0
  python3 scripts/scan_faults.py sample --faults "$faults" --patterns "$total" \
    --top "$top" --part "$part" --size "$sample" --seed "$seed" --jobs "$jobs" \
    --work "$work/faults" --vectors "$work/singles" --bench-dir "$vectors" \
    --list "$work/fault_sample.txt" >"$work/fault_sample.log" 2>&1 || status=$?
  grep -E "^(class|FIGURE|not caught|scan_faults)" "$work/fault_sample.log" || true
  awk '$1 == "STEP" {printf "%-22s %10s %10s %16s\n", "fault_sample", $3, $8, $11}' "$work/fault_sample.log" >>"$steps"
  [ $status -eq 0 ] || problems+=("fault sample, see $work/fault_sample.log")
  rm -rf "$work/singles"
elif [ -z "$plant" ]; then
  echo "fault sample skipped: $([ $dev -eq 1 ] && echo "development patterns have no fault list" || echo "--no-faults given")"
fi

echo
cat "$steps"
echo "peak memory is of one process; the simulate and fault steps run JOBS=$jobs processes at once"
[ ${#problems[@]} -eq 0 ] || fail "$(printf '%s; ' "${problems[@]}")"
if [ $dev -eq 1 ]; then
  echo "scan_patterns: development run without mismatches; no verdict on development patterns"
elif [ "$check_faults" -eq 0 ]; then
  echo "scan_patterns: no mismatches; no verdict without the fault sample"
else
  echo "scan_patterns: PASS"
fi
