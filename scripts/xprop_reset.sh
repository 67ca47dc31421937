#!/usr/bin/env bash
# Four-state check of limay_pce in Icarus, through reset and idle and then under traffic of dense tiles.
# Any arguments replace the design's files, so that a stand-in top or an older RTL can show the check
# failing. XPROP_OUT moves the build folder.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${XPROP_OUT:-build/scripts/xprop}
mkdir -p "$out"

# design files
if [ $# -gt 0 ]; then
  design=("$@")
else
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  if [ -z "$files" ]; then
    echo "xprop: no design files in design.json"
    exit 1
  fi
  read -r -a design <<< "$files"
  design+=(rtl/models/*.sv)
fi
bench=(tests/xprop/ICGx1_ASAP7_75t_L.sv tests/xprop/limay_xprop_partners.sv tests/xprop/limay_xprop_tb.sv)
for file in "${design[@]}" "${bench[@]}" tests/cases/xprop/tiles.hex tests/cases/xprop/stream.hex; do
  if [ ! -f "$file" ]; then
    echo "xprop: missing $file"
    exit 1
  fi
done

# the traffic's case files against their generator
if ! python3 tests/cases/xprop/gen_xprop.py --check > "$out/cases.log" 2>&1; then
  echo "xprop: tests/cases/xprop is stale or its generator failed (log $out/cases.log)"
  tail -n 5 "$out/cases.log"
  exit 1
fi

# build
if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "xprop: iverilog or vvp not on PATH"
  exit 1
fi
if ! iverilog -g2012 -s limay_xprop_tb -o "$out/xprop.vvp" "${design[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
  echo "xprop: Icarus could not build the design (log $out/build.log)"
  grep -i "error" "$out/build.log" | head -n 20
  exit 1
fi

# the build's notes, grouped by message
echo "icarus notes (count, message):"
sed -E 's/^[^:]*:[0-9]*: //; s/ \(the process [^)]*\)//; s/ \(\$[a-z]+\) / (task) /' "$out/build.log" \
  | sort | uniq -c | sed 's/^/  /'

# simulate
if ! timeout 300 vvp -n "$out/xprop.vvp" > "$out/sim.log" 2>&1; then
  echo "xprop: simulation failed (log $out/sim.log)"
  tail -n 20 "$out/sim.log"
  exit 1
fi

# judge
# lines of the traffic phase carry the word TRAFFIC after XPROP and are judged as the idle ones
awk '
  BEGIN {
    split("crd_tready mem_arvalid mem_rready res_tvalid res_tlast scan_out[7:0] ring_out_valid scan_out[8]", controls, " ")
    split("mem_araddr mem_arlen mem_arsize mem_arburst res_tdata ring_out_data", datas, " ")
  }
  /^XPROP EDGES clk [0-9]+ ring_clk [0-9]+$/ {
    print "checked edges: clk " $4 ", ring_clk " $6
    next
  }
  /^XPROP TRAFFIC tiles [0-9]+ of [0-9]+ packets [0-9]+ wrong_rows [0-9]+ rows [0-9]+ of [0-9]+ ring_replies [0-9]+ of [0-9]+ stopped [012] at [0-9.]+$/ {
    traffic = 1
    print "traffic: " $4 " of " $6 " tiles sent, " $8 " result packets, " $12 " of " $14 " rows, " $16 " of " $18 " ring writes answered, ended at " $22 " ns"
    if ($4 != $6 || $8 != $6 || $12 != $14) {
      failed++
      print "FAIL traffic: " $8 " of " $6 " result packets and " $12 " of " $14 " rows by " $22 " ns" ($20 == 1 ? ", stopped at the time limit" : $20 == 2 ? ", stopped after an unknown control output" : "")
    }
    if ($10 > 0) {
      failed++
      print "FAIL traffic: " $10 " result packets of the wrong length"
    }
    if ($16 != $18) {
      failed++
      print "FAIL traffic: " $16 " of " $18 " ring writes answered"
    }
    next
  }
  /^XPROP (TRAFFIC )?CONTROL / {
    phase = ($2 == "TRAFFIC") ? "traffic" : "idle"
    if (phase == "traffic") { sub(/^XPROP TRAFFIC /, "XPROP ") }
  }
  /^XPROP (TRAFFIC )?DATA / {
    phase = ($2 == "TRAFFIC") ? "traffic" : "idle"
    if (phase == "traffic") { sub(/^XPROP TRAFFIC /, "XPROP ") }
  }
  /^XPROP CONTROL [^ ]+ edges [0-9]+ unknown [0-9]+ first [0-9]+ at [0-9.]+ value [^ ]+$/ {
    seen[phase, $3] = 1
    where = (phase == "traffic") ? " edges under traffic" : " edges"
    if ($5 == 0) {
      failed++
      print "FAIL " $3 ": never checked" (phase == "traffic" ? " under traffic" : "")
    } else if ($7 > 0) {
      failed++
      print "FAIL " $3 ": X or Z at " $7 " of " $5 where ", first at edge " $9 " (" $11 " ns, value " $13 ")"
    }
    next
  }
  /^XPROP DATA [^ ]+ edges [0-9]+ unknown_valid [0-9]+ unknown_idle [0-9]+ unknown_at_end [01] first [0-9]+ at [0-9.]+ value [^ ]+$/ {
    seen[phase, $3] = 1
    where = (phase == "traffic") ? " edges under traffic" : " edges"
    if ($5 == 0) {
      failed++
      print "FAIL " $3 ": never checked" (phase == "traffic" ? " under traffic" : "")
    } else if ($7 > 0) {
      failed++
      print "FAIL " $3 ": unknown while valid at " $7 " of " $5 where ", first at edge " $13 " (" $15 " ns, value " $17 ")"
    }
    if ($9 > 0) {
      print "data X while valid low: " $3 " at " $9 " of " $5 where ($11 ? ", still X at the end" : "")
    }
    next
  }
  /^ERROR: [^ ]+:[0-9]+: *$/ {
    assertion = $2
    sub(/:$/, "", assertion)
    if (!(assertion in assertion_count)) { assertion_order[++assertions] = assertion }
    assertion_count[assertion]++
    next
  }
  /^ +Time: [0-9]+ +Scope: [^ ]+$/ {
    if (assertion != "" && !(assertion in assertion_first)) { assertion_first[assertion] = "Time " $2 " in " $4 }
    assertion = ""
    next
  }
  /^XPROP DONE$/ {
    done = 1
    next
  }
  /^[^ ]+: \$finish called at [0-9]+ / {
    next
  }
  {
    failed++
    print "FAIL unparsed simulation line: " $0
  }
  END {
    split("idle traffic", phases, " ")
    for (p in phases) {
      for (i in controls) if (!((phases[p], controls[i]) in seen)) { failed++; print "FAIL no " phases[p] " result for " controls[i] }
      for (i in datas) if (!((phases[p], datas[i]) in seen)) { failed++; print "FAIL no " phases[p] " result for " datas[i] }
    }
    for (i = 1; i <= assertions; i++) {
      failed++
      print "FAIL assertion " assertion_order[i] " failed in " assertion_count[assertion_order[i]] " checks, first at " assertion_first[assertion_order[i]]
    }
    if (!traffic) { failed++; print "FAIL no traffic result" }
    if (!done) { failed++; print "FAIL the simulation did not finish" }
    print (failed ? "xprop: FAIL" : "xprop: PASS")
    exit (failed ? 1 : 0)
  }
' "$out/sim.log"
