#!/bin/sh
# usage: run.sh [test], with test one of all, core_between_edges, core_one_edge, core_two_edges, ring_two_edges.
# RTL_DIR (default rtl) and OUT (default build/unit_reset) build another copy of the RTL.
# ICG_MODEL names a simulation model of ICGx1_ASAP7_75t_L; without it rtl/models is tried, then the compute bench's.
set -e
cd "$(dirname "$0")/../../.."
rtl="${RTL_DIR:-rtl}"
out="${OUT:-build/unit_reset}/bench"
test="${1:-all}"
icg_model="${ICG_MODEL:-rtl/models/ICGx1_ASAP7_75t_L.sv}"
if [ ! -f "$icg_model" ]; then
  icg_model=tests/unit/compute/icg_model.sv
fi
if [ ! -f "$icg_model" ]; then
  echo "FAIL: no simulation model of ICGx1_ASAP7_75t_L"
  exit 1
fi
mkdir -p "$out"

# the block's own file list, then the macro models and the top-level bench's partners
rtl_files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f[len("rtl/"):] for f in json.load(open("design.json"))["files"]))' "$rtl")

# a pin left open is an error, since -Wno-lint would hide it
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING -Werror-PINMISSING \
  --top-module limay_reset_tb -Mdir "$out" -o limay_reset_tb -j 4 \
  $rtl_files "$rtl/models/fakeram7_64x256.sv" "$rtl/models/fakeram_256x64.sv" "$rtl/models/fakeregfile_128x64.sv" \
  "$icg_model" tb/limay_tb_pkg.sv tb/limay_tb_stream_source.sv tb/limay_tb_memory.sv tb/limay_tb_ring_master.sv \
  tests/unit/reset/limay_reset_tb.sv > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "FAIL: reset bench did not build"; exit 1; }
"$out/limay_reset_tb" +test="$test" | tee "$out/run_$test.log"
grep -q '^PASS' "$out/run_$test.log"
