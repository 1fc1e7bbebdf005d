#!/usr/bin/env bash
# Standalone hand-off SDC of each level, mode and corner, timed against the
# flow's SDC on the same database, parasitics and Liberty
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "write_views_sdc: FAIL: $*"
  exit 1
}

for tool in openroad timeout python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

build=${BUILD_DIR:-build}
signoff=${SIGNOFF_DIR:-build/signoff}
out=${OUT:-$build/views_sdc}
run=${RUN:-}
threads=${THREADS:-4}
[ -n "$run" ] || fail "RUN is not set; give the run of the final databases, for example RUN=12"
levels=${LEVELS:-"mfi_part mfi_top"}
modes="func shift capture mbist"
corners="slow typical fast"
declare -A parasitics=([slow]=slow_1p08V_125C [typical]=typ_1p20V_25C [fast]=fast_1p32V_m40C)

for level in $levels; do
  [ -s "$build/$level/final.odb" ] || fail "$build/$level/final.odb missing"
  for corner in $corners; do
    spef=$signoff/$level/parasitics/${parasitics[$corner]}.spef
    [ -s "$spef" ] || fail "$spef missing; the sign-off run of $level writes it"
  done
done
for corner in $corners; do
  [ -s "$build/mfi_part/mfi_part_$corner.lib" ] || fail "$build/mfi_part/mfi_part_$corner.lib missing"
done

rm -rf "$out"
mkdir -p "$out"

# The flow's SDC in the sign-off's way, which writes the hand-off file, and
# then the hand-off file in a session of its own
session() {
  local role=$1 level=$2 mode=$3 corner=$4 status=0
  local name=${level}_${mode}_$corner
  VIEWS_ROLE=$role VIEWS_LEVEL=$level VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_RUN=$run \
    VIEWS_BUILD=$build VIEWS_SPEF=$signoff/$level/parasitics/${parasitics[$corner]}.spef \
    VIEWS_OUT=$out/$name.sdc VIEWS_SDC=$out/$name.sdc VIEWS_SLACKS=$out/$name.$role.tsv \
    timeout 1200 openroad -no_init -no_splash -threads 1 -exit scripts/write_views_sdc.tcl \
    >"$out/$name.$role.log" 2>&1 || status=$?
  echo "$status" >"$out/$name.$role.status"
}
for role in write read; do
  running=0
  for level in $levels; do
    for mode in $modes; do
      for corner in $corners; do
        if [ "$running" -ge "$threads" ]; then
          wait -n
          running=$((running - 1))
        fi
        session $role "$level" "$mode" "$corner" &
        running=$((running + 1))
      done
    done
  done
  wait
  for level in $levels; do
    for mode in $modes; do
      for corner in $corners; do
        name=${level}_${mode}_$corner
        status=$(cat "$out/$name.$role.status")
        if [ "$status" != 0 ] || ! tail -1 "$out/$name.$role.tsv" 2>/dev/null | grep -qx "#end"; then
          grep -m3 -E "^Error|^\[ERROR" "$out/$name.$role.log" | sed 's/^/  /'
          fail "$role session of $name ended with status $status, see $out/$name.$role.log"
        fi
      done
    done
  done
done

# Both files must time alike: the same endpoints timed for setup and for
# hold, the same worst slacks, and every endpoint's slack within 0.01 ps.
# Read as the sign-off reads it, the flow's SDC is timed once midway, when
# at_mean_arrival asks for the arrivals, and OpenSTA then keeps as endpoints
# a few pins that case analysis has since blocked (the reset bypass muxes'
# inputs in the top's functional modes). A pin timed with the flow's SDC
# alone is therefore accepted, and named, where the hand-off session does
# not list it as an endpoint at all.
python3 - "$out" $levels -- $modes -- $corners <<'EOF'
import math
import sys

out = sys.argv[1]
words = " ".join(sys.argv[2:]).split(" -- ")
levels, modes, corners = (group.split() for group in words)


def number(value):
    try:
        value = float(value)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e6 else None


def slacks(path):
    found = {}
    unconstrained = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "#unconstrained":
            unconstrained = int(fields[1])
        elif not fields[0].startswith("#"):
            found[fields[0]] = (number(fields[1]), number(fields[2]))
    return found, unconstrained


failed = 0
for level in levels:
    for mode in modes:
        for corner in corners:
            name = f"{level}_{mode}_{corner}"
            flow, flow_free = slacks(f"{out}/{name}.write.tsv")
            view, view_free = slacks(f"{out}/{name}.read.tsv")
            misses, summary, extra = [], [], {}
            for index, side in enumerate(("setup", "hold")):
                timed = {pin: values[index] for pin, values in flow.items() if values[index] is not None}
                timed_view = {pin: values[index] for pin, values in view.items() if values[index] is not None}
                for pin in set(timed) - set(timed_view):
                    if pin in view:
                        misses.append(f"{side}: {pin} is timed with the flow's SDC only")
                    else:
                        extra[pin] = min(extra.get(pin, timed[pin]), timed[pin])
                for pin in set(timed_view) - set(timed):
                    misses.append(f"{side}: {pin} is timed with this file only")
                common = set(timed) & set(timed_view)
                if not common:
                    misses.append(f"{side}: no endpoint timed")
                    continue
                worst, worst_view = min(timed.values()), min(timed_view.values())
                largest = max(abs(timed[pin] - timed_view[pin]) for pin in common)
                if f"{worst:.3f}" != f"{worst_view:.3f}" or largest > 1e-5:
                    misses.append(f"{side}: worst {worst:+.3f} against {worst_view:+.3f} ns, endpoints up to {largest * 1e3:.4f} ps apart")
                summary.append(f"{side} {worst_view:+.3f} ns on {len(timed_view)} endpoints (within {largest * 1e3:.3f} ps)")
            if flow_free is None or flow_free != view_free:
                misses.append(f"unconstrained endpoints: {flow_free} with the flow's SDC, {view_free} with this file")
            if misses:
                failed += 1
                print(f"write_views_sdc: {name}.sdc times otherwise than the flow's SDC: {'; '.join(misses[:4])}")
                continue
            line = f"write_views_sdc: {name}.sdc as the flow's: {', '.join(summary)}, {view_free} unconstrained"
            if extra:
                pins = ", ".join(f"{pin} {slack:+.3f} ns" for pin, slack in sorted(extra.items()))
                line += f"; timed with the flow's SDC alone, no endpoint here: {pins}"
            print(line)
sys.exit(1 if failed else 0)
EOF
[ $? = 0 ] || fail "a hand-off SDC times otherwise than the flow's SDC"
echo "write_views_sdc: PASS $(ls "$out"/*.sdc | wc -l) files in $out, each timing as the flow's SDC on the same database, parasitics and Liberty"
