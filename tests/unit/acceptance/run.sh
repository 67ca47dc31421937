#!/bin/sh
# usage: run.sh [test ...], tests from acceptance_wait, input_wait, settings_fetch, list_error_timing,
# reject_last_beat and order_break (default all), with RTL_DIR (default rtl) and OUT (default
# build/unit_acceptance) to build another copy. The cases come from tests/gen_acceptance.py.
# One case of reject_last_beat runs alone with bench/limay_acceptance_tb +test=reject_last_beat +case=N (1 to 3).
# ICG_MODEL names a simulation model of ICGx1_ASAP7_75t_L; without it rtl/models is tried, then the compute bench's.
set -e
cd "$(dirname "$0")/../../.."
rtl="${RTL_DIR:-rtl}"
out="${OUT:-build/unit_acceptance}/bench"
tests="${*:-acceptance_wait input_wait settings_fetch list_error_timing reject_last_beat order_break}"
icg_model="${ICG_MODEL:-$rtl/models/ICGx1_ASAP7_75t_L.sv}"
if [ ! -f "$icg_model" ]; then
  icg_model=tests/unit/compute/icg_model.sv
fi
if [ ! -f "$icg_model" ]; then
  echo "FAIL: no simulation model of ICGx1_ASAP7_75t_L"
  exit 1
fi
mkdir -p "$out"

sources=""
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  sources="$sources $rtl/${file#rtl/}"
done

# a pin left open is an error, since -Wno-lint would hide it
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING -Werror-PINMISSING \
  --timescale 1ns/1ps --top-module limay_acceptance_tb -Mdir "$out" -o limay_acceptance_tb -j 4 \
  $sources "$rtl"/models/fake*.sv "$icg_model" tb/limay_tb_pkg.sv tb/limay_tb_stream_source.sv \
  tb/limay_tb_memory.sv tb/limay_tb_result_sink.sv tb/limay_tb_ring_master.sv \
  tests/unit/acceptance/limay_acceptance_tb.sv > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "FAIL: acceptance bench did not build"; exit 1; }

failed=""
for test in $tests; do
  "$out/limay_acceptance_tb" +test="$test" > "$out/run_$test.log" 2>&1 || true
  grep -E '^(BENCH FAIL|FAIL|PASS)' "$out/run_$test.log" | head -5
  # the verdict is the last line before the simulator's own report
  grep -v '^- ' "$out/run_$test.log" | tail -n 1 | grep -q '^PASS' || failed="$failed $test"
done
if [ -n "$failed" ]; then
  echo "FAIL:$failed"
  exit 1
fi
echo "PASS acceptance"
