#!/usr/bin/env bash
# Four-state check of limay_pce in Icarus, through reset and idle and then under traffic of dense tiles,
# first on the RTL and then on a netlist of it (yosys: processes, memories and the hierarchy mapped to
# word-level gates, muxes and flops, nothing optimised), in which an unknown select stays unknown.
# Any arguments replace the design's files, so that a stand-in top or an older RTL can show the check
# failing. XPROP_OUT moves the build folder, XPROP_LEVELS picks rtl, netlist or both.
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

# tools
for tool in iverilog vvp yosys yosys-config; do
  if ! command -v "$tool" > /dev/null; then
    echo "xprop: $tool not on PATH"
    exit 1
  fi
done
yosys_share=$(yosys-config --datdir)
if [ ! -f "$yosys_share/simlib.v" ]; then
  echo "xprop: no simlib.v in yosys's data folder $yosys_share"
  exit 1
fi

# the netlist keeps the macro and clock gate models as boxes
netlist() {
  local folder=$1
  local sources=()
  local file
  for file in "${design[@]}" tests/xprop/ICGx1_ASAP7_75t_L.sv; do
    case "$file" in
      *.sv|*.v) sources+=("$file") ;;
    esac
  done
  cat > "$folder/netlist.ys" <<EOF
read_slang ${sources[*]} --top limay_pce
blackbox fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 ICGx1_ASAP7_75t_L
hierarchy -top limay_pce
proc
flatten
chformal -remove
memory_map
select -assert-none t:\$mem* t:\$memrd* t:\$memwr* t:\$meminit* t:\$print
write_verilog -noattr $folder/limay_pce_netlist.v
EOF
  yosys -q -l "$folder/netlist.log" "$folder/netlist.ys" > /dev/null 2>&1
}

run_level() {
  local level=$1
  local folder=$out/$level
  local sources=()
  local file
  mkdir -p "$folder"
  if [ "$level" = rtl ]; then
    sources=("${design[@]}")
  else
    if ! netlist "$folder"; then
      echo "xprop $level: yosys could not write the netlist (log $folder/netlist.log)"
      grep -i "error" "$folder/netlist.log" | head -n 20
      return 1
    fi
    sources=("$folder/limay_pce_netlist.v" "$yosys_share/simlib.v")
    for file in "${design[@]}"; do
      case "$file" in
        */models/*) sources+=("$file") ;;
      esac
    done
  fi

  if ! iverilog -g2012 -s limay_xprop_tb -o "$folder/xprop.vvp" "${sources[@]}" "${bench[@]}" > "$folder/build.log" 2>&1; then
    echo "xprop $level: Icarus could not build the design (log $folder/build.log)"
    grep -i "error" "$folder/build.log" | head -n 20
    return 1
  fi

  echo "icarus notes, $level (count, message):"
  sed -E 's/^[^:]*:[0-9]*: //; s/ \(the process [^)]*\)//; s/ \(\$[a-z]+\) / (task) /' "$folder/build.log" \
    | sort | uniq -c | sed 's/^/  /'

  if ! timeout "${XPROP_TIMEOUT:-1500}" vvp -n "$folder/xprop.vvp" > "$folder/sim.log" 2>&1; then
    echo "xprop $level: simulation failed or timed out (log $folder/sim.log)"
    tail -n 20 "$folder/sim.log"
    return 1
  fi

  judge "$level" "$folder/sim.log"
}

# judge
judge() {
# lines of the traffic phase carry the word TRAFFIC after XPROP and are judged as the idle ones
  awk -v level="$1" '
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
    print (failed ? "xprop " level ": FAIL" : "xprop " level ": PASS")
    exit (failed ? 1 : 0)
  }
' "$2"
}

status=0
for level in ${XPROP_LEVELS:-rtl netlist}; do
  if [ "$level" != rtl ] && [ "$level" != netlist ]; then
    echo "xprop: unknown level $level"
    exit 1
  fi
  echo "=== $level"
  run_level "$level" || status=1
done
if [ "$status" -eq 0 ]; then
  echo "xprop: PASS"
else
  echo "xprop: FAIL"
fi
exit "$status"
