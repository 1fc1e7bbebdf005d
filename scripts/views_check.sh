#!/usr/bin/env bash
# The hand-off views read as a chip team reads them: a copy of the views
# folder and the kit, nothing else of the project, every mode timed
set -uo pipefail

fail() {
  echo "views_check: FAIL: $*"
  exit 1
}

scripts=$(cd "$(dirname "$0")" && pwd)
views=${1:-${VIEWS:-build/views}}
out=${OUT:-build/checks/views_check}
threads=${THREADS:-4}
python=${PYTHON_EXE:-python3}
levels=${LEVELS:-"mfi_part mfi_top"}
modes="func shift capture mbist"
corners=${CORNERS:-"slow typical fast"}

for tool in sta openroad sha256sum timeout "$python"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
"$python" -c "import klayout.db" 2>/dev/null || fail "$python has no klayout module"
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
[ -n "${PDK_ROOT:-}" ] && [ -d "$kit" ] || fail "no kit at \$PDK_ROOT/ihp-sg13g2/libs.ref"
[ -d "$views" ] || fail "$views is no folder"

mkdir -p "$out" || fail "$out not made"
out=$(cd "$out" && pwd)
rm -f "$out"/*.log "$out"/*.status

# A fresh folder that holds the copy of the views and nothing else. Every
# session runs in it and reads only what is there, and the kit.
work=$(mktemp -d "${TMPDIR:-/tmp}/views_check.XXXXXX") || fail "no temporary folder"
trap 'rm -rf "$work"' EXIT
cp -r "$views" "$work/views" || fail "$views not copied"
cd "$work/views" || fail "$work/views missing"
files=$(ls -A)
[ -n "$files" ] || fail "$views is empty"

misses=()
shown=()
miss() {
  misses+=("$*")
}

# Messages that mean a file or a name was not read or not matched
complaints() {
  grep -E '^(Warning|Error)|^\[(WARNING|ERROR)' "$1"
}

# Manifest: every file with its size and SHA-256, and no other file
"$python" - >"$out/manifest.log" 2>&1 <<'EOF'
import hashlib
import os
import re

text = ""
if os.path.isfile("MANIFEST.rst"):
    print("views_check read MANIFEST.rst")
    text = open("MANIFEST.rst").read()
rows = re.findall(r"^   \* - (\S+)\n     - .*\n     - .*\n     - (\d+)\n     - ([0-9a-f]{64})$", text, re.M)
if not rows:
    print("views_check miss MANIFEST.rst missing or listing no file")
listed = set()
for name, size, digest in rows:
    listed.add(name)
    if not os.path.isfile(name):
        print(f"views_check miss {name} is in MANIFEST.rst but not in the folder")
        continue
    if os.path.getsize(name) != int(size):
        print(f"views_check miss {name} has {os.path.getsize(name)} bytes, MANIFEST.rst {size}")
    elif hashlib.sha256(open(name, "rb").read()).hexdigest() != digest:
        print(f"views_check miss {name} differs from its SHA-256 in MANIFEST.rst")
for name in sorted(set(os.listdir(".")) - listed - {"MANIFEST.rst"} if rows else []):
    print(f"views_check miss {name} is not in MANIFEST.rst")
print("views_check end")
EOF

# Stuck-at patterns: the STIL file through the project's strict reader, its
# chains against the scan chain map and its pattern count against the
# coverage report. The reader's vectors go outside the views folder.
stil_vectors=$work/stil_vectors
{
  echo "views_check read mfi_top.stil"
  echo "views_check read mfi_top_coverage.txt"
  if ! "$python" "$scripts/stil_read.py" mfi_top.stil --out "$stil_vectors" --no-serial --shards 1 >"$stil_vectors.log" 2>&1; then
    echo "views_check miss mfi_top.stil not read: $(tail -1 "$stil_vectors.log")"
  else
    stil_patterns=$(sed -n 's/^stil_read: \([0-9]*\) patterns and the chain test.*/\1/p' "$stil_vectors.log")
    coverage_patterns=$(sed -n 's/^Patterns: \([0-9]*\) .*/\1/p' mfi_top_coverage.txt)
    if [ -z "$stil_patterns" ] || [ "$stil_patterns" != "$coverage_patterns" ]; then
      echo "views_check miss mfi_top.stil holds ${stil_patterns:-no count of} patterns with a chain test, mfi_top_coverage.txt ${coverage_patterns:-none}"
    fi
    if ! cmp -s <(grep -v '^#' "$stil_vectors/cells.txt") <(awk '$1 ~ /^[0-9]+$/ && NF == 4 {print $1, $2, $3}' scan_chain_map.txt); then
      echo "views_check miss the chains of mfi_top.stil differ from scan_chain_map.txt"
    fi
    echo "views_check patterns ${stil_patterns:-none}"
  fi
  echo "views_check end"
} >"$out/stil.log" 2>&1

# Abstracts, in OpenROAD on the kit's technology LEF
for level in $levels; do
  CHECK_LEVEL=$level timeout 600 openroad -no_init -no_splash -threads 1 -exit "$scripts/views_check_lef.tcl" \
    >"$out/lef_$level.log" 2>&1
done

# Layouts in KLayout: one top cell named as the level, no cell without
# layout, and the outline of the abstract
for level in $levels; do
  read -r width height < <(awk '$1 == "views_check" && $2 == "size" {print $3, $4}' "$out/lef_$level.log")
  "$python" - "$level" "${width:-0}" "${height:-0}" >"$out/gds_$level.log" 2>&1 <<'EOF'
import sys

import klayout.db

level, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
print(f"views_check read {level}.gds")
layout = klayout.db.Layout()
layout.read(f"{level}.gds")
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    print(f"views_check miss {level}.gds has the top cells {tops}")
else:
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if ghosts:
        print(f"views_check miss {level}.gds refers to {len(ghosts)} cells without layout ({', '.join(ghosts[:3])})")
    box = layout.top_cell().dbbox()
    print(f"views_check box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    if box.left < -0.0005 or box.bottom < -0.0005 or box.right > width + 0.0005 or box.top > height + 0.0005:
        print(f"views_check miss {level}.gds reaches outside the abstract's {width} x {height} um")
print("views_check end")
EOF
done

# Timing: one session for each level, corner and mode, THREADS at a time
sdc_of() {
  local level=$1 mode=$2 corner=$3
  if [ -e "${level}_${mode}_$corner.sdc" ]; then
    echo "${level}_${mode}_$corner.sdc"
  else
    echo "${level}_$mode.sdc"
  fi
}
session() {
  local level=$1 corner=$2 mode=$3 status=0
  local name=${level}_${corner}_$mode
  CHECK_LEVEL=$level CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_SDC=$(sdc_of "$level" "$mode" "$corner") \
    timeout 1200 sta -no_init -no_splash -threads 1 -exit "$scripts/views_check.tcl" >"$out/$name.log" 2>&1 || status=$?
  echo "$status" >"$out/$name.status"
}
running=0
for level in $levels; do
  for corner in $corners; do
    for mode in $modes; do
      if [ "$running" -ge "$threads" ]; then
        wait -n
        running=$((running - 1))
      fi
      session "$level" "$corner" "$mode" &
      running=$((running + 1))
    done
  done
done
wait

# Verdict of each session, then of the other steps
field() {
  awk -v key="$2" '$1 == "views_check" && $2 == key {$1 = $2 = ""; sub(/^ +/, ""); print}' "$1"
}
for level in $levels; do
  for corner in $corners; do
    for mode in $modes; do
      name=${level}_${corner}_$mode
      log=$out/$name.log
      before=${#misses[@]}
      error=$(field "$log" sdc_error)
      if [ -n "$error" ]; then
        read -r line text <<<"$error"
        miss "$level $mode $corner: $(sdc_of "$level" "$mode" "$corner") line $line: $text"
      elif [ "$(cat "$out/$name.status")" != 0 ] || ! tail -1 "$log" | grep -qx "views_check end"; then
        miss "$level $mode $corner: session ended with status $(cat "$out/$name.status") ($(grep -m1 -E "^Error" "$log")), see $log"
      else
        while read -r text; do
          miss "$level $mode $corner: $text"
        done < <(field "$log" miss)
        count=$(complaints "$log" | wc -l)
        if [ "$count" -gt 0 ]; then
          miss "$level $mode $corner: $count warnings or errors, the first: $(complaints "$log" | head -1)"
        fi
        count=$(field "$log" unannotated)
        [ "${count:-x}" = 0 ] || miss "$level $mode $corner: ${count:-no count of} nets without parasitics"
        count=$(field "$log" unconstrained)
        [ "${count:-x}" = 0 ] || miss "$level $mode $corner: ${count:-no count of} endpoints or ports without a constraint"
        [ -n "$(field "$log" clocks)" ] || miss "$level $mode $corner: no clock defined"
        read -r setup setup_count < <(field "$log" setup)
        read -r hold hold_count < <(field "$log" hold)
        for side in setup hold; do
          value=${!side:-none}
          if [ "$value" = none ]; then
            miss "$level $mode $corner: no $side path timed"
          elif awk -v slack="$value" 'BEGIN {exit !(slack < 0)}'; then
            miss "$level $mode $corner: $side slack $value ns"
          fi
        done
      fi
      bounded=$(field "$log" bounded)
      slacks="setup ${setup:-none} ns on ${setup_count:-0} endpoints, hold ${hold:-none} ns on ${hold_count:-0} endpoints"
      [ "${bounded:-0}" = 0 ] || slacks="$slacks, $bounded listed by check_setup but bounded by set_max_delay"
      if [ ${#misses[@]} -gt "$before" ]; then
        echo "FAIL $level $mode $corner: ${misses[$before]#"$level $mode $corner: "}$([ -n "${setup:-}" ] && echo "; $slacks")"
        shown[$before]=1
      else
        echo "PASS $level $mode $corner: $slacks"
      fi
      unset setup setup_count hold hold_count
    done
  done
done

step_misses() {
  local log=$1 what=$2
  if ! tail -1 "$log" | grep -qx "views_check end"; then
    miss "$what did not end ($(tail -1 "$log")), see $log"
  fi
  while read -r text; do
    miss "$what: $text"
  done < <(field "$log" miss)
  while read -r text; do
    miss "$what: $text"
  done < <(complaints "$log" | head -3)
}
step_misses "$out/manifest.log" "manifest"
step_misses "$out/stil.log" "patterns"
for level in $levels; do
  step_misses "$out/lef_$level.log" "$level.lef"
  step_misses "$out/gds_$level.log" "$level.gds"
done

# The abstract's pins against the netlist's ports
for level in $levels; do
  log=$out/${level}_$(set -- $corners; echo "$1")_func.log
  lef_pins=$(field "$out/lef_$level.log" pin | sort)
  ports=$(field "$log" port | sort -u)
  if [ -n "$ports" ] && [ "$lef_pins" != "$ports" ]; then
    miss "$level.lef pins differ from the ports of $level.v: $(comm -3 <(echo "$lef_pins") <(echo "$ports") | head -3 | xargs)"
  fi
done

# Every file of the folder read by some step
read_files=$(cat "$out"/*.log | awk '$1 == "views_check" && $2 == "read" {print $3}' | sort -u)
for name in $files; do
  grep -qxF "$name" <<<"$read_files" || miss "$name was read by no step"
done

if [ ${#misses[@]} -gt 0 ]; then
  for index in "${!misses[@]}"; do
    [ -n "${shown[$index]:-}" ] || echo "  ${misses[$index]}"
  done
  echo "views_check: FAIL: ${misses[0]}$([ ${#misses[@]} -gt 1 ] && echo " (and $((${#misses[@]} - 1)) more above)")"
  exit 1
fi
echo "views_check: PASS $(echo "$files" | wc -w) files of $views read, every mode of $(echo $levels | sed "s/ / and /") timed at the $(echo $corners | sed "s/ /, /g") corners, logs in $out"
