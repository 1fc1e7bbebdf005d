#!/usr/bin/env bash
# Manifest of the hand-off views: each file, its source, size and sha256
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "views_manifest: FAIL: $*"
  exit 1
}

for tool in git sha256sum cmp "${PYTHON_EXE:-python3}"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

views=${VIEWS:-build/views}
build=${BUILD_DIR:-build}
signoff=${SIGNOFF_DIR:-build/signoff}
run=${RUN:-}
[ -n "$run" ] || fail "RUN is not set; give the run that built the views, for example RUN=9"
[ -d "$views" ] || fail "$views is no folder"

commit=$(git rev-parse HEAD) || fail "no git commit"
changed=$(git status --porcelain --untracked-files=no)
untracked=$(git status --porcelain --untracked-files=normal | grep -c '^??')

# Every view with its source. The parasitics are the sign-off's extraction
# at each corner, so they must come from a sign-off run on the same database.
declare -A corner_names=([slow]=slow_1p08V_125C [typical]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A corner_text=([slow]="slow corner, 1.08 V and 125 C" [typical]="typical corner, 1.2 V and 25 C"
  [fast]="fast corner, 1.32 V and -40 C")
views_list=()
add() {
  views_list+=("$1|$2|$3")
}
for block in mfi_part mfi_top; do
  if [ $block = mfi_top ]; then
    add "$block.gds" "$build/$block/final.gds" "layout, with the four partitions and all macros merged"
  else
    add "$block.gds" "$build/$block/final.gds" "layout of the partition alone"
  fi
  add "$block.lef" "$build/$block/abstract.lef" "abstract"
  add "$block.v" "$build/$block/final.v" "netlist after routing"
  for corner in slow typical fast; do
    add "${block}_$corner.lib" "$build/$block/${block}_$corner.lib" "timing model, ${corner_text[$corner]}"
    add "${block}_$corner.spef" "$signoff/$block/parasitics/${corner_names[$corner]}.spef" \
      "parasitics, ${corner_text[$corner]%%,*}"
  done
  for mode in func shift capture mbist; do
    for corner in slow typical fast; do
      add "${block}_${mode}_$corner.sdc" "$build/views_sdc/${block}_${mode}_$corner.sdc" \
        "constraints, mode $mode, ${corner_text[$corner]%%,*}"
    done
  done
done
add scan_chain_map.txt runs/scan_chain_map.txt "scan chains at the pins of mfi_top, in shift order"
add mfi_top.stil "$build/atpg/mfi_top.stil" "stuck-at patterns with the chain test first, STIL (IEEE 1450-1999)"
add mfi_top_coverage.txt "$build/atpg/coverage.txt" "stuck-at fault coverage by class, level and partition instance"

# Presence, and the copy equal to its source
declare -A expected
for entry in "${views_list[@]}"; do
  IFS='|' read -r name source _ <<<"$entry"
  expected[$name]=1
  [ -s "$views/$name" ] || fail "$views/$name missing or empty"
  [ -s "$source" ] || fail "source $source of $name missing or empty"
  cmp -s "$views/$name" "$source" || fail "$views/$name differs from its source $source"
done
for path in "$views"/*; do
  name=$(basename "$path")
  [ "$name" = MANIFEST.rst ] && continue
  [ -n "${expected[$name]:-}" ] || fail "$views/$name is no view of the hand-off; remove it or rebuild the folder"
done

# The sign-off's parasitics must belong to the final databases
for block in mfi_part mfi_top; do
  [ -s "$signoff/$block/layout/final.odb" ] || fail "$signoff/$block/layout/final.odb missing, no sign-off run of $block"
  cmp -s "$signoff/$block/layout/final.odb" "$build/$block/final.odb" \
    || fail "$signoff/$block was run on another database than $build/$block/final.odb"
done

# Contents: names, corners and the merged layout
"${PYTHON_EXE:-python3}" - "$views" <<'EOF' || exit 1
import re
import sys

import klayout.db

views = sys.argv[1]
corners = {"slow": (1.08, 125.0), "typical": (1.2, 25.0), "fast": (1.32, -40.0)}
misses = []


def head(path, size=4096):
    with open(path, errors="replace") as file:
        return file.read(size)


if not head(f"{views}/mfi_top.stil").startswith("STIL 1.0;"):
    misses.append("mfi_top.stil does not begin with STIL 1.0")
if "Test coverage" not in open(f"{views}/mfi_top_coverage.txt").read():
    misses.append("mfi_top_coverage.txt gives no test coverage")

for block in ("mfi_part", "mfi_top"):
    if not re.search(rf"^MACRO {block}$", open(f"{views}/{block}.lef").read(), re.M):
        misses.append(f"{block}.lef has no MACRO {block}")
    if not head(f"{views}/{block}.v").startswith(f"module {block} "):
        misses.append(f"{block}.v does not begin with module {block}")
    scales = {}
    for corner, (volts, degrees) in corners.items():
        text = head(f"{views}/{block}_{corner}.lib")
        voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        if not text.startswith(f"library ({block}_{corner})") or not voltage or not temperature:
            misses.append(f"{block}_{corner}.lib has no library {block}_{corner} with its voltage and temperature")
        elif (float(voltage.group(1)), float(temperature.group(1))) != (volts, degrees):
            misses.append(f"{block}_{corner}.lib is at {voltage.group(1)} V and {temperature.group(1)} C")
        text = head(f"{views}/{block}_{corner}.spef")
        design = re.search(r'^\*DESIGN "(\w+)"', text, re.M)
        unit = re.search(r"^\*C_UNIT ([\d.]+) PF", text, re.M)
        if not design or design.group(1) != block or not unit:
            misses.append(f"{block}_{corner}.spef is not the parasitics of {block} in pF")
        else:
            scales[corner] = float(unit.group(1))
    # The slow corner carries the most capacitance and the fast the least
    if len(scales) == 3 and not scales["slow"] > scales["typical"] > scales["fast"]:
        misses.append(f"parasitics of {block} are not in corner order: {scales}")
    for mode in ("func", "shift", "capture", "mbist"):
        for corner in corners:
            text = head(f"{views}/{block}_{mode}_{corner}.sdc", 200)
            if not text.startswith(f"# Constraints of {block}, mode {mode}, {corner} corner "):
                misses.append(f"{block}_{mode}_{corner}.sdc is not headed as {block}, mode {mode}, {corner} corner")

# The top's layout must hold the partition and the macros, not references
# that the chip's stream would leave empty
layout = klayout.db.Layout()
layout.read(f"{views}/mfi_top.gds")
tops = [cell.name for cell in layout.top_cells()]
ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
partition = layout.cell("mfi_part")
if tops != ["mfi_top"]:
    misses.append(f"mfi_top.gds has the top cells {tops}")
if ghosts:
    misses.append(f"mfi_top.gds refers to cells without layout: {', '.join(sorted(ghosts)[:5])}")
if partition is None or partition.is_empty():
    misses.append("mfi_top.gds holds no layout of mfi_part")
else:
    instances = sum(1 for _ in layout.cell("mfi_top").each_inst() if _.cell.name == "mfi_part")
    if instances != 4:
        misses.append(f"mfi_top.gds places mfi_part {instances} times, not 4")

for miss in misses:
    print(f"views_manifest: FAIL: {miss}")
sys.exit(1 if misses else 0)
EOF

# Manifest
manifest=$views/MANIFEST.rst
{
  echo "Hand-off views of lismore-mfi"
  echo "============================="
  echo
  echo "The views of run $run, from commit $commit."
  if [ -n "$changed" ] || [ "$untracked" -gt 0 ]; then
    echo "The working tree was not clean when this manifest was written."
    [ -n "$changed" ] && echo "It had uncommitted changes in $(echo "$changed" | awk '{print $2}' | paste -sd, | sed 's/,/, /g')."
    [ "$untracked" -gt 0 ] && echo "It held $untracked untracked files."
  fi
  echo
  echo ".. list-table::"
  echo "   :header-rows: 1"
  echo
  echo "   * - File"
  echo "     - Contents"
  echo "     - Source"
  echo "     - Bytes"
  echo "     - SHA-256"
  for entry in "${views_list[@]}"; do
    IFS='|' read -r name source what <<<"$entry"
    read -r sum _ < <(sha256sum "$views/$name")
    echo "   * - $name"
    echo "     - $what"
    echo "     - $source"
    echo "     - $(stat -c %s "$views/$name")"
    echo "     - $sum"
  done
} >"$manifest.new" || fail "$manifest not written"
mv "$manifest.new" "$manifest"
echo "views_manifest: PASS ${#views_list[@]} views of run $run, commit ${commit:0:7}$([ -n "$changed" ] && echo ', tree dirty'), see $manifest"
