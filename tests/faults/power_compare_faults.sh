#!/usr/bin/env bash
# Deliberate bad inputs for scripts/power_compare.py, each of which must make
# it fail with its FAIL line; the committed breakdown of 1.0 compared with
# itself must pass first:
#   missing_file     a breakdown file that isn't there
#   missing_section  the top's whole-run section of the workload taken out
#   unread_row       a row of the partition's unit table without its figures
#   wrong_total      one class of the partition 1 mW larger than its total
set -euo pipefail
cd "$(dirname "$0")/../.."

good=runs/power_breakdown_1.0.rst
scratch=$(mktemp -d /tmp/power_compare_faults.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
failed=0

run() {
  python3 scripts/power_compare.py --before "$1" --before-name a --after $good --after-name b \
    --out "$scratch/out.rst"
}

if ! run $good >/dev/null; then
  echo "FAIL power_compare_faults: the clean inputs do not pass"
  exit 1
fi

grep -v "^mfi_top, functional workload, whole run" $good >"$scratch/missing_section.rst"
sed 's/^lanes  .*$/lanes  x/' $good >"$scratch/unread_row.rst"
sed '0,/^other cells /s/^\(other cells .*\)     6\.199 /\1     7.199 /' $good >"$scratch/wrong_total.rst"
for fault in missing_file missing_section unread_row wrong_total; do
  if cmp -s "$scratch/$fault.rst" $good; then
    echo "FAIL power_compare_faults: $fault left the file unchanged"
    failed=1
    continue
  fi
  if output=$(run "$scratch/$fault.rst"); then
    echo "FAIL power_compare_faults: $fault passed: $output"
    failed=1
  else
    echo "caught $fault: $output"
  fi
done
if [ $failed -eq 0 ]; then
  echo "power_compare_faults: PASS 4 of 4 bad inputs caught"
fi
exit $failed
