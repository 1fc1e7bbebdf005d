#!/usr/bin/env bash
# Flat timing over both levels, the clock budget from clk, and the hold buffer share
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/flat_timing}
mkdir -p "$out"
rm -f "$out"/*.tsv "$out"/*.log "$out"/*.rpt "$out"/*.status

fail() {
  echo "flat_timing: FAIL: $*"
  exit 1
}

for tool in sta openroad awk timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# Limits of the specification
insertion_limit=5.1
skew_limit=0.7
lead_limit=0.3
hold_share_limit=10

# Build to check, by default the one that make writes
run=${RUN_DIR:-build}
for block in mfi_part mfi_top; do
  for file in final.v final.spef final.odb; do
    [ -s "$run/$block/$file" ] || fail "$run/$block/$file missing"
  done
done

# Parasitics: the flow's extraction at every corner, or with PARASITICS=signoff
# the sign-off's per-corner files (%b is the block, %c the Liberty corner)
case ${PARASITICS:-flow} in
  flow) spef="$run/%b/final.spef" ;;
  signoff) spef="${SIGNOFF_DIR:-build/signoff}/%b/parasitics/%c.spef" ;;
  *) fail "PARASITICS must be flow or signoff" ;;
esac

corners=${CORNERS:-"slow typical fast"}
for corner in slow fast; do
  [[ " $corners " == *" $corner "* ]] || fail "corner $corner is not among CORNERS ($corners)"
done
modes="func shift capture mbist"
threads=${THREADS:-4}

# Hold buffers on each level
for block in mfi_part mfi_top; do
  HOLD_BLOCK=$block HOLD_DB=$run/$block/final.odb timeout 300 \
    openroad -no_init -no_splash -threads 1 -exit scripts/hold_buffers.tcl \
    >"$out/hold_$block.log" 2>&1 || fail "hold buffer area of $block not measured, see $out/hold_$block.log"
  grep -q "^hold_buffers $block " "$out/hold_$block.log" || fail "no hold buffer area in $out/hold_$block.log"
done

# One timing session for each corner and mode, THREADS at a time
session() {
  local corner=$1 mode=$2 status=0
  FLAT_CORNER=$corner FLAT_MODE=$mode RUN_DIR=$run FLAT_SPEF=$spef \
    FLAT_RESULTS="$out/${corner}_$mode.tsv" FLAT_PREFIX="$out/${corner}_$mode" \
    timeout 900 sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
    >"$out/${corner}_$mode.log" 2>&1 || status=$?
  echo "$status" >"$out/${corner}_$mode.status"
}
running=0
for corner in $corners; do
  for mode in $modes; do
    if [ "$running" -ge "$threads" ]; then
      wait -n
      running=$((running - 1))
    fi
    session "$corner" "$mode" &
    running=$((running + 1))
  done
done
wait

misses=()
figures=()
miss() {
  misses+=("$*")
}
figure() {
  figures+=("$1 $2")
}
above() {
  awk -v a="$1" -v b="$2" 'BEGIN {exit !(a > b)}'
}

# Sessions
for corner in $corners; do
  for mode in $modes; do
    results=$out/${corner}_$mode.tsv
    status=$(cat "$out/${corner}_$mode.status" 2>/dev/null || echo missing)
    if [ "$status" != 0 ] || ! tail -1 "$results" 2>/dev/null | grep -qx end; then
      miss "session $corner $mode ended with status $status, see $out/${corner}_$mode.log"
      grep -m3 -E "^Error" "$out/${corner}_$mode.log" | sed 's/^/  /'
      continue
    fi
    while IFS=$'\t' read -r item text; do
      miss "$item $text"
    done < <(awk -F'\t' '$1 == "miss" {print $2 "\t" $3}' "$results")

    for side in setup hold; do
      read -r worst violators < <(awk -F'\t' -v s=$side '$1 == "slack" && $2 == s {print $3, $4}' "$results")
      if [ -z "${worst:-}" ] || [ "$worst" = none ]; then
        miss "$side $mode $corner has no timed path"
        continue
      fi
      figure "flat_${mode}_${corner}_${side}_wns_ns" "$worst"
      if awk -v w="$worst" 'BEGIN {exit !(w < 0)}'; then
        miss "$side $mode $corner worst slack $worst ns on $violators endpoints, see $out/${corner}_$mode.$side.rpt"
      fi
    done
    count=$(awk -F'\t' '$1 == "unannotated" {print $2}' "$results")
    [ "${count:-x}" = 0 ] || miss "parasitics $mode $corner: ${count:-no count of} unannotated nets"
    count=$(awk -F'\t' '$1 == "unconstrained" {print $2}' "$results")
    [ "${count:-x}" = 0 ] || miss "unconstrained $mode $corner: ${count:-no count of} endpoints, see $out/${corner}_$mode.check_setup.rpt"
  done
done

# Clock arrivals at every register of clk, from the functional sessions
for corner in $corners; do
  results=$out/${corner}_func.tsv
  [ -s "$results" ] && tail -1 "$results" | grep -qx end || continue
  echo "Clock arrival from clk at $corner (ns, late, rising)"
  printf "  %-8s %-5s %6s %7s %7s %7s\n" level kind pins min max mean
  awk -F'\t' '
    $1 == "arrival" {
      key = $2 " " $3
      if (!(key in count)) { order[++groups] = key; low[key] = $4; high[key] = $4 }
      count[key]++; sum[key] += $4
      if ($4 < low[key]) low[key] = $4
      if ($4 > high[key]) high[key] = $4
    }
    END {
      for (i = 1; i <= groups; i++) {
        key = order[i]; split(key, part, " ")
        printf "  %-8s %-5s %6d %7.3f %7.3f %7.3f\n", part[1], part[2], count[key], low[key], high[key], sum[key] / count[key]
      }
    }' "$results" | sort -k1,1 -k2,2
  read -r flops srams insertion flop_low flop_high flop_mean sram_low sram_high lead_low lead_high lead_mean unclocked < <(awk -F'\t' '
    $1 == "arrival" && $3 == "flop" { flops++; sum += $4; if (flops == 1 || $4 < flow) flow = $4; if ($4 > fhigh) fhigh = $4 }
    $1 == "arrival" && $3 == "sram" { srams++; arrival[srams] = $4; name[srams] = $5; if (srams == 1 || $4 < slow) slow = $4; if ($4 > shigh) shigh = $4 }
    $1 == "sram" { expected[$2] = 1 }
    END {
      mean = flops ? sum / flops : 0
      for (i = 1; i <= srams; i++) {
        lead = mean - arrival[i]
        if (i == 1 || lead < llow) llow = lead
        if (i == 1 || lead > lhigh) lhigh = lead
        lsum += lead
        instance = name[i]; sub(/\/[^\/]*$/, "", instance); delete expected[instance]
      }
      missing = 0
      for (instance in expected) missing++
      printf "%d %d %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %d\n", flops, srams,
        (fhigh > shigh ? fhigh : shigh), flow, fhigh, mean, slow, shigh, llow, lhigh, srams ? lsum / srams : 0, missing
    }' "$results")
  flop_skew=$(awk -v a="$flop_high" -v b="$flop_low" 'BEGIN {printf "%.3f", a - b}')
  spread=$(awk -v a="$insertion" -v b="$flop_low" -v c="$sram_low" 'BEGIN {printf "%.3f", a - (b < c ? b : c)}')
  echo "  insertion $insertion, flop skew $flop_skew, SRAM lead $lead_low to $lead_high (mean $lead_mean), all sinks within $spread"
  figure "flat_${corner}_clock_flops" "$flops"
  figure "flat_${corner}_clock_srams" "$srams"
  figure "flat_${corner}_insertion_ns" "$insertion"
  figure "flat_${corner}_flop_skew_ns" "$flop_skew"
  figure "flat_${corner}_flop_mean_ns" "$flop_mean"
  figure "flat_${corner}_sram_lead_min_ns" "$lead_low"
  figure "flat_${corner}_sram_lead_max_ns" "$lead_high"
  figure "flat_${corner}_sink_spread_ns" "$spread"

  [ "$flops" -gt 0 ] || miss "arrival $corner: no flop is clocked by clk"
  [ "$srams" -gt 0 ] || miss "arrival $corner: no SRAM is clocked by clk"
  [ "$unclocked" -eq 0 ] || miss "arrival $corner: $unclocked SRAMs have no arrival of clk"
  above "$insertion" "$insertion_limit" && miss "insertion $corner: $insertion ns over $insertion_limit ns"
  above "$flop_skew" "$skew_limit" && miss "skew $corner: flop skew $flop_skew ns over $skew_limit ns"
  above "$spread" "$skew_limit" && miss "skew $corner: flops and SRAMs within $spread ns, over $skew_limit ns"
  above "$lead_high" "$lead_limit" && miss "lead $corner: an SRAM leads the flops' mean by $lead_high ns, over $lead_limit ns"
  above 0 "$lead_low" && miss "lead $corner: an SRAM lags the flops' mean by ${lead_low#-} ns"

  # pclk, reported for the chip's APB tree
  read -r pclk_count pclk_low pclk_high pclk_mean < <(awk -F'\t' '
    $1 == "pclk_arrival" { n++; sum += $2; if (n == 1 || $2 < low) low = $2; if ($2 > high) high = $2 }
    END { printf "%d %.3f %.3f %.3f\n", n, low, high, n ? sum / n : 0 }' "$results")
  if [ "$pclk_count" -gt 0 ]; then
    pclk_skew=$(awk -v a="$pclk_high" -v b="$pclk_low" 'BEGIN {printf "%.3f", a - b}')
    echo "  pclk: $pclk_count registers, insertion $pclk_high, earliest $pclk_low, skew $pclk_skew, mean $pclk_mean"
    figure "flat_${corner}_pclk_registers" "$pclk_count"
    figure "flat_${corner}_pclk_insertion_ns" "$pclk_high"
    figure "flat_${corner}_pclk_skew_ns" "$pclk_skew"
    figure "flat_${corner}_pclk_mean_ns" "$pclk_mean"
  else
    miss "arrival $corner: no register is clocked by pclk"
  fi
done

# Hold buffer share
echo "Hold buffers"
for block in mfi_part mfi_top; do
  read -r _ _ cell_area hold_area hold_count < <(grep "^hold_buffers $block " "$out/hold_$block.log")
  share=$(awk -v h="$hold_area" -v c="$cell_area" 'BEGIN {printf "%.2f", (c > 0 ? 100 * h / c : 100)}')
  printf "  %-8s %6d cells %9.0f um2 of %9.0f um2, %5.2f%%\n" "$block" "$hold_count" "$hold_area" "$cell_area" "$share"
  figure "${block}_hold_buffer_area_um2" "$hold_area"
  figure "${block}_hold_buffer_share_pct" "$share"
  above "$hold_share_limit" "$share" \
    || miss "hold buffers $block: $share% of cell area, not under $hold_share_limit%"
done

# Port paths at the slow corner: gates and routed wire on the worst path of
# every port, buses as one row
echo "Port paths (slow, func)"
if PORT_TSV=$out/slow_func.tsv RUN_DIR=$run PORT_REPORT=$out/port_paths.tsv timeout 600 \
    openroad -python -no_init -no_splash -exit scripts/port_paths.py >"$out/port_paths.log" 2>&1 \
    && [ -s "$out/port_paths.tsv" ]; then
  column -t -s $'\t' "$out/port_paths.tsv" | sed 's/^/  /'
else
  miss "port paths not listed, see $out/port_paths.log"
fi

for line in "${figures[@]}"; do
  echo "FIGURE $line"
done
if [ "${#misses[@]}" -gt 0 ]; then
  for line in "${misses[@]}"; do
    echo "flat_timing: FAIL: $line"
  done
  exit 1
fi

# Summary, worst over the modes
summary=$(printf '%s\n' "${figures[@]}" | awk '
  /_setup_wns_ns / { if (setup == "" || $2 < setup) setup = $2 }
  /_hold_wns_ns / { if (hold == "" || $2 < hold) hold = $2 }
  /_insertion_ns / { if ($2 > insertion) insertion = $2 }
  /_flop_skew_ns / { if ($2 > skew) skew = $2 }
  /_sram_lead_max_ns / { if ($2 > lead) lead = $2 }
  /_hold_buffer_share_pct / { if ($2 > share) share = $2 }
  END { printf "setup %s ns, hold %s ns, insertion %s ns, flop skew %s ns, SRAM lead %s ns, hold buffers %s%%", setup, hold, insertion, skew, lead, share }')
echo "flat_timing: PASS $summary"
