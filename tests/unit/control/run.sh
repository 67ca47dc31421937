#!/bin/sh
# usage: run.sh [+no_scan] [+test=name], with RTL_DIR (default rtl) and OUT (default build/unit_control) to build another copy;
# +no_scan leaves out the scan shift check, which needs the release 1.2 gates.
# +test runs one of sequence, ring_reset_short, ring_reset_packets, status_core_reset and reset_overlap_fetch
# instead of all of them.
# ICG_MODEL names a simulation model of ICGx1_ASAP7_75t_L; without it rtl/models is tried, then the compute bench's.
set -e
cd "$(dirname "$0")/../../.."
rtl="${RTL_DIR:-rtl}"
out="${OUT:-build/unit_control}/bench"
icg_model="${ICG_MODEL:-rtl/models/ICGx1_ASAP7_75t_L.sv}"
if [ ! -f "$icg_model" ]; then
  icg_model=tests/unit/compute/icg_model.sv
fi
if [ ! -f "$icg_model" ]; then
  echo "FAIL: no simulation model of ICGx1_ASAP7_75t_L"
  exit 1
fi
mkdir -p "$out"

# no output split: Verilator 5.046 loses a fork's sync variable when it splits the initial block across files
# a pin left open is an error, since -Wno-lint would hide it
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING -Werror-PINMISSING \
  --top-module limay_control_tb -Mdir "$out" -o limay_control_tb --output-split 0 --output-split-cfuncs 0 \
  "$rtl/limay_pkg.sv" "$rtl/limay_clock_gate.sv" "$icg_model" "$rtl/limay_sync.sv" "$rtl/limay_reset_sync.sv" \
  "$rtl/limay_ring.sv" "$rtl/limay_tile_control.sv" tests/unit/compute/gate_probe.sv tests/unit/control/limay_control_tb.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "FAIL: control bench did not build"; exit 1; }
"$out/limay_control_tb" "$@" | tee "$out/run.log"
grep -q '^PASS' "$out/run.log"
