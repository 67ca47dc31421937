#!/usr/bin/env bash
# Compares two runs of the timing ECO: the ECO's own lines (FLW, RSZ and the router's violation
# counts) in the logs of its edit and routing steps, and the MD5 sums of the databases that they
# wrote.
# usage: eco_repeat.sh WORK_A WORK_B, each a FLOW_WORK folder after `make eco`
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "eco_repeat: give two FLOW_WORK folders"
  exit 1
fi

lines() {
  grep -E '^\[(INFO|WARNING|ERROR)\] (FLW|RSZ)-|^\[(INFO|WARNING|ERROR) (FLW|RSZ)-|DRT-0199\]|GRT-0018\]' "$1" \
    | sed 's/ *$//'
}

failed=0
for run in "$1" "$2"; do
  for file in logs/asap7/limay_pce/base/5_4_eco.log logs/asap7/limay_pce/base/5_5_eco_route.log \
              results/asap7/limay_pce/base/5_4_eco_edit.odb results/asap7/limay_pce/base/5_route.odb; do
    if [ ! -s "$run/$file" ]; then
      echo "eco_repeat: missing $run/$file"
      exit 1
    fi
  done
done

a=$(cat "$1"/logs/asap7/limay_pce/base/{5_4_eco,5_5_eco_route}.log | lines -)
b=$(cat "$2"/logs/asap7/limay_pce/base/{5_4_eco,5_5_eco_route}.log | lines -)
if [ -z "$a" ] || [ -z "$b" ]; then
  echo "eco_repeat: no ECO lines in a log"
  exit 1
fi
if [ "$a" != "$b" ]; then
  echo "eco_repeat: the ECO's lines differ"
  diff <(echo "$a") <(echo "$b") | head -20
  failed=1
else
  echo "eco_repeat: $(echo "$a" | wc -l) ECO lines equal"
fi

for file in 5_4_eco_edit.odb 5_route.odb; do
  sum_a=$(md5sum < "$1/results/asap7/limay_pce/base/$file" | cut -d' ' -f1)
  sum_b=$(md5sum < "$2/results/asap7/limay_pce/base/$file" | cut -d' ' -f1)
  if [ "$sum_a" != "$sum_b" ]; then
    echo "eco_repeat: $file differs ($sum_a, $sum_b)"
    failed=1
  else
    echo "eco_repeat: $file equal ($sum_a)"
  fi
done

if [ $failed -ne 0 ]; then
  echo "eco_repeat: FAIL"
  exit 1
fi
echo "eco_repeat: PASS"
