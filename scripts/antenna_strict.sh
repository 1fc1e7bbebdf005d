#!/usr/bin/env bash
# Antenna check of a GDS with a stricter copy of the kit's antenna deck
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "antenna_strict: FAIL: $*"
  exit 1
}

usage="usage: scripts/antenna_strict.sh --gds GDS --top CELL [--out DIR]"
gds=
top=
out=
while [ $# -gt 0 ]; do
  case $1 in
    --gds) gds=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
[ -n "$gds" ] && [ -n "$top" ] || { echo "$usage"; exit 2; }
out=${out:-build/checks/antenna_$top}

for tool in klayout sed timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
python=${PYTHON_EXE:-python3}
"$python" -c "import klayout.db" 2>/dev/null || fail "$python has no klayout module"
[ -s "$gds" ] || fail "$gds missing"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$decks/antenna.drc" ] || fail "$decks/antenna.drc missing"

rm -rf "$out"
mkdir -p "$out"
gds=$(realpath "$gds")
out=$(realpath "$out")

# Strict deck
# The stock deck calls a net protected once any diffusion joins it, even if
# only a higher metal reaches that diffusion, so it passes gates whose lower
# metals are etched with nothing to drain them. In this copy a layer's area
# counts as unprotected unless diffusion joins the net on that layer or below.
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" >"$deck"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
  [ "$(grep -cF "$edit" "$deck")" -eq 1 ] || fail "kit's antenna.drc has changed, the strict edit '$edit' did not apply once"
done

# Deck run
report=$out/antenna.lyrdb
status=0
timeout "${ANTENNA_TIMEOUT:-7200}" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
  -rd report="$report" -rd log="$out/deck.log" -rd threads=1 >"$out/klayout.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "klayout timed out after ${ANTENNA_TIMEOUT:-7200} s, see $out/klayout.log"
[ "$status" -eq 0 ] || fail "klayout exited with status $status, see $out/klayout.log"
# klayout can exit with 0 after an error, for example when the report cannot be written
if grep -qE '^ERROR|No such file' "$out/klayout.log"; then
  grep -E '^ERROR|No such file' "$out/klayout.log" | head -5
  fail "klayout reported an error, see $out/klayout.log"
fi
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "deck did not reach its last rule, see $out/klayout.log"
[ -s "$report" ] || fail "no report $report"

# Report
"$python" scripts/antenna_report.py --report "$report" --top "$top" --gds "$gds" | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
