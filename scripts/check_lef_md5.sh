#!/bin/bash
# Fails unless a LEF abstract has the expected MD5 sum (release 1.0's abstract, which every later
# release keeps: the top's floorplan and routing depend on its pins).
set -uo pipefail
if [ $# -ne 2 ]; then
  echo "usage: scripts/check_lef_md5.sh <lef> <md5>" >&2
  exit 1
fi
if [ ! -s "$1" ]; then
  echo "check_lef_md5: FAIL, no abstract at $1"
  exit 1
fi
sum=$(md5sum < "$1" | cut -c1-32)
if [ "$sum" != "$2" ]; then
  echo "check_lef_md5: FAIL, the abstract's MD5 is $sum, not $2"
  exit 1
fi
echo "check_lef_md5: PASS, MD5 $sum"
