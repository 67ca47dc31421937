#!/usr/bin/env bash
# Runs each project script on inputs that must pass and on inputs that must fail for a stated reason.
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/scripts/test
cases=tests/cases/scripts
databases=build/scripts/databases
mkdir -p "$out"
wrong=0

# expect pass|fail NAME PATTERN COMMAND...: the verdict and a line of the output that shows why
expect() {
  local verdict=$1 name=$2 pattern=$3
  shift 3
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  local seen=no
  if { [ "$verdict" = pass ] && [ $status -eq 0 ]; } || { [ "$verdict" = fail ] && [ $status -ne 0 ]; }; then
    seen=yes
  fi
  if [ $seen = yes ] && grep -qF -- "$pattern" "$out/$name.log"; then
    echo "ok     $name: $verdict, '$pattern'"
  else
    echo "WRONG  $name: expected $verdict with '$pattern', exit $status (log $out/$name.log)"
    wrong=$((wrong + 1))
  fi
}

# test databases
rm -rf "$databases"
if ! openroad -python -exit -no_splash $cases/make_databases.py $databases > "$out/make_databases.log" 2>&1 \
    || ! openroad -exit -no_splash $cases/make_clock_tree.tcl > "$out/make_clock_tree.log" 2>&1 \
    || ! openroad -exit -no_splash $cases/make_coupling_route.tcl > "$out/make_coupling_route.log" 2>&1 \
    || ! openroad -python -exit -no_splash $cases/make_hold_split.py $databases > "$out/make_hold_split.log" 2>&1; then
  echo "WRONG  the test databases could not be built (logs in $out)"
  exit 1
fi

# four-state reset simulation
expect fail xprop_unreset "FAIL mem_rready: X or Z at 314 of 314 edges" scripts/xprop_reset.sh $cases/xprop_unreset_top.sv
expect fail xprop_unreset_data "FAIL res_tdata: unknown while valid" scripts/xprop_reset.sh $cases/xprop_unreset_top.sv
expect fail xprop_missing "xprop: missing $cases/no_such_top.sv" scripts/xprop_reset.sh $cases/no_such_top.sv
# tile control with the clear of its configuration request taken out, so that no reset sets either
# side of the exchange: the netlist's request and acknowledge stay unknown
python3 - "$out/xprop_tile_control_unreset.sv" <<'EOF'
import sys
source = open("rtl/limay_tile_control.sv").read()
clear = """    if (reset && ring_reset_seen) begin
      cfg_req <= 1'b0;
      fetch_live <= 1'b0;
    end else if (cfg_req) begin
"""
if source.count(clear) != 1:
    sys.exit("the configuration request's clear is not in rtl/limay_tile_control.sv")
open(sys.argv[1], "w").write(source.replace(clear, "    if (cfg_req) begin\n"))
EOF
unreset_exchange=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
  | sed "s|rtl/limay_tile_control.sv|$out/xprop_tile_control_unreset.sv|")
expect fail xprop_netlist_exchange "FAIL mem_arvalid: X or Z at" \
  env XPROP_LEVELS=netlist XPROP_OUT=$out/xprop_netlist scripts/xprop_reset.sh $unreset_exchange rtl/models/*.sv

# threshold mix
expect fail vt_slvt_heavy "SLVT is 50.00% of cells, above 25%" scripts/vt_mix.py $cases/vt_mix_slvt_heavy.v
expect pass vt_hierarchy "SLVT is 20.00% of cells" scripts/vt_mix.py $cases/vt_mix_hierarchy.v
expect fail vt_unknown_master "INVx1_ASAP7_75t_SRAM" scripts/vt_mix.py $cases/vt_mix_unknown_master.v
expect fail vt_database "SLVT is 75.00% of cells, above 25%" scripts/vt_mix.py $databases/vt_fail_slvt_heavy.odb

# reserved tracks
tracks() {
  expect "$1" "tracks_$1_$2" "$3" openroad -python -exit -no_splash scripts/check_reserved_tracks.py \
    "$databases/tracks_$1_$2.odb"
}
tracks pass between "reserved M7 tracks checked: 21 "
tracks fail wire_on_track "net on_track M7 (0.192 0.184) (0.224 1.216)"
tracks fail wire_off_grid "net off_grid M7 (0.060 0.184) (0.092 1.216) reserved track at x 0.016, gap 0.028 um"
tracks fail wide_wire "gap 0.060 um, needs 0.072 um"
tracks fail patch "net patch M7 (0.128 1.500) (0.204 1.540)"
tracks fail power_via "net VDD (special) V7 (0.384 1.504) (0.416 1.536)"
tracks fail fill "fill M7 (0.576 0.100) (0.608 0.900)"
tracks fail pin "pin port M7 (0.768 0.000) (0.800 0.100)"
tracks fail instance_obstruction "instance u_blocker (BLOCKER) M7 (0.960 1.500) (0.992 1.700)"
tracks fail wide_blockage "FAIL, 21 shapes"
expect fail tracks_missing "reserved_tracks: missing $databases/no_such.odb" \
  openroad -python -exit -no_splash scripts/check_reserved_tracks.py $databases/no_such.odb

# hold cells by path class: one chain of each class, then a hold cell that drives nothing
hold_split() {
  expect "$1" "hold_split_$2" "$3" openroad -python -exit -no_splash scripts/hold_split.py "$4" "$out/hold_split_$2.tsv"
}
hold_split pass classes "total                                                          9      10" \
  $databases/hold_split_classes.odb
hold_split pass crossing "  crossing a clock gate                                        1       1" \
  $databases/hold_split_classes.odb
hold_split pass none "hold_split: 0 hold cells in 0 chains, all classified" $databases/clock_tree.odb
hold_split fail dangling "hold_split: hold chain from hold_dangling reaches no pin or port" \
  $databases/hold_split_dangling.odb
hold_split fail missing "hold_split: missing $databases/no_such.odb" $databases/no_such.odb

# ECO repeat: two runs' ECO lines and databases
repeat=$out/eco_repeat
rm -rf "$repeat"
for run in a b lines database; do
  mkdir -p "$repeat/$run/logs/asap7/limay_pce/base" "$repeat/$run/results/asap7/limay_pce/base"
  cp $cases/eco_repeat.log "$repeat/$run/logs/asap7/limay_pce/base/5_4_eco.log"
  grep DRT-0199 $cases/eco_repeat.log > "$repeat/$run/logs/asap7/limay_pce/base/5_5_eco_route.log"
  echo "edited database" > "$repeat/$run/results/asap7/limay_pce/base/5_4_eco_edit.odb"
  echo "routed database" > "$repeat/$run/results/asap7/limay_pce/base/5_route.odb"
done
sed -i 's/Inserted 114 hold buffers/Inserted 115 hold buffers/' "$repeat/lines/logs/asap7/limay_pce/base/5_4_eco.log"
sed -i 's/cpu time = 00:52:09/cpu time = 01:48:10/' "$repeat/b/logs/asap7/limay_pce/base/5_4_eco.log"
echo "another routed database" > "$repeat/database/results/asap7/limay_pce/base/5_route.odb"
expect pass eco_repeat_equal "eco_repeat: 11 ECO lines equal" scripts/eco_repeat.sh "$repeat/a" "$repeat/b"
expect fail eco_repeat_lines "> [INFO RSZ-0032] Inserted 115 hold buffers." scripts/eco_repeat.sh "$repeat/a" "$repeat/lines"
expect fail eco_repeat_database "eco_repeat: 5_route.odb differs" scripts/eco_repeat.sh "$repeat/a" "$repeat/database"
expect fail eco_repeat_missing "eco_repeat: missing $repeat/none/logs/asap7/limay_pce/base/5_4_eco.log" \
  scripts/eco_repeat.sh "$repeat/a" "$repeat/none"

# ECO untouched nets: a rerouted net that the ECO did not list
echo n2 > $out/eco_untouched_n2.txt
echo n1 > $out/eco_untouched_n1.txt
expect pass eco_untouched_listed "eco_untouched: PASS, only listed nets changed" \
  python3 scripts/eco_untouched.py $cases/eco_untouched_before.def $cases/eco_untouched_after.def $out/eco_untouched_n2.txt
expect fail eco_untouched_unlisted "changed: n2" \
  python3 scripts/eco_untouched.py $cases/eco_untouched_before.def $cases/eco_untouched_after.def $out/eco_untouched_n1.txt
expect fail eco_untouched_no_nets "no NETS section" \
  python3 scripts/eco_untouched.py $cases/eco_repeat.log $cases/eco_untouched_after.def $out/eco_untouched_n1.txt

# power split: the tree traced through a clock gate, then a power row that the netlist lacks
expect pass power_split "  u_b                   1.667   55.6%" \
  python3 scripts/power_split.py $cases/power_split.tsv $cases/power_split.v
expect fail power_split_unknown \
  "power_split: u_ghost.flag\$_DFF_P_ (SDFHx1_ASAP7_75t_L) of $cases/power_split_unknown.tsv is not in the netlist" \
  python3 scripts/power_split.py $cases/power_split_unknown.tsv $cases/power_split.v

# clock slew at TT on a routed database, against the limit and against a limit of 1 ps
tt_libs="$(for list in TC_NLDM_LIB_FILES ADDITIONAL_LIBS; do make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" \
  DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow FLOW_VARIANT=base print-$list | sed -n "s/^$list: //p"; done)"
clock_slew() {
  expect "$1" "clock_slew_$2" "$3" env CLOCK_SLEW_ODB=$databases/coupling_routed.odb CLOCK_SLEW_SDC=$cases/clock_tree.sdc \
    CLOCK_SLEW_RULES="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/rcx_patterns.rules" CLOCK_SLEW_LIBS="$tt_libs" \
    CLOCK_SLEW_LIMIT_PS=$4 openroad -exit -no_splash -threads 1 scripts/clock_slew.tcl
}
clock_slew pass limit "clock_slew: 15 register clock pins, worst 12.8 ps, 0 over 60 ps" 60
clock_slew fail tight "clock_slew: 15 register clock pins, worst 12.8 ps, 15 over 1 ps" 1
expect fail clock_slew_unset "clock_slew: CLOCK_SLEW_ODB is not set" openroad -exit -no_splash scripts/clock_slew.tcl

# clock report
expect fail clock_arithmetic "clk                8    297.5    250.0    330.0     80.0" \
  python3 scripts/clock_report.py --arrivals $cases/clock_arrivals_pass.txt
expect fail clock_arithmetic_edges "south  ring_clk           2    130.0      30.0      30.0" \
  python3 scripts/clock_report.py --arrivals $cases/clock_arrivals_pass.txt
expect fail clock_spread "east   clk                3    296.7      43.3      46.7  over 30 ps" \
  python3 scripts/clock_report.py --arrivals $cases/clock_arrivals_fail.txt
expect fail clock_unparsed "unparsed line 'clk 3OO west u_west_1/CLK'" \
  python3 scripts/clock_report.py --arrivals $cases/clock_arrivals_unparsed.txt
expect pass clock_within "clk                7    283.6    250.0    310.0     60.0" \
  python3 scripts/clock_report.py --arrivals $cases/clock_arrivals_within.txt
expect pass clock_ring_unbounded "ring_clk           3    130.0    100.0    170.0     70.0" \
  python3 scripts/clock_report.py --arrivals $cases/clock_arrivals_within.txt
expect pass clock_branches "u_gate_b         2    297.5    285.0    310.0" \
  python3 scripts/clock_report.py --arrivals $cases/clock_arrivals_within.txt
expect fail clock_skew "clock_report: FAIL, clk skew 60.5 ps over 60 ps" \
  python3 scripts/clock_report.py --arrivals $cases/clock_arrivals_skew.txt
expect fail clock_mean "clock_report: FAIL, clk mean insertion 300.5 ps over 300 ps" \
  python3 scripts/clock_report.py --arrivals $cases/clock_arrivals_mean.txt
expect fail clock_spread_alone "clock_report: FAIL, port register arrivals spread beyond 30 ps of their mean" \
  python3 scripts/clock_report.py --arrivals $cases/clock_arrivals_spread.txt
expect fail clock_branch_mixed "the branch column is on some lines only" \
  python3 scripts/clock_report.py --arrivals $cases/clock_arrivals_branch_mixed.txt
expect fail clock_columns "unparsed line 'clk 290 east u_east_0/CLK u_gate extra'" \
  python3 scripts/clock_report.py --arrivals $cases/clock_arrivals_columns.txt
expect fail clock_no_tree "clk has no clock tree" \
  scripts/clock_report.py $databases/clock_tree_placed.odb --sdc $cases/clock_tree.sdc
# the tree as built, with its root buffer at the centre of the registers
expect fail clock_tree "west   clk                5" \
  scripts/clock_report.py $databases/clock_tree.odb --sdc $cases/clock_tree.sdc
expect fail clock_root_far "clock_report: FAIL, clk root buffer clkbuf_0_clk is 15.0 um from the port, over 10 um" \
  scripts/clock_report.py $databases/clock_tree.odb --sdc $cases/clock_tree.sdc
# a root buffer by the port, a clock gate and two falling-edge registers, then one fault each
expect pass clock_gated "clock_report: PASS" \
  scripts/clock_report.py $databases/clock_tree_gated.odb --sdc $cases/clock_tree.sdc
expect pass clock_gated_branch "u_west_gate         4" \
  scripts/clock_report.py $databases/clock_tree_gated.odb --sdc $cases/clock_tree.sdc
expect pass clock_gated_leaves "clk: 2 leaf nets, worst driver 0.0 um outside" \
  scripts/clock_report.py $databases/clock_tree_gated.odb --sdc $cases/clock_tree.sdc
expect fail clock_fanout \
  "clock_report: FAIL, clk port drives 2 loads (clkbuf_1_0__f_clk/A, clock_root/A), not exactly one root buffer" \
  scripts/clock_report.py $databases/clock_tree_fanout.odb --sdc $cases/clock_tree.sdc
expect fail clock_register_on_tree \
  "clock_report: FAIL, clk net clknet_0_clk drives tree buffers (2) and register clock pins (1, first u_ready/CLK)" \
  scripts/clock_report.py $databases/clock_tree_register_on_tree.odb --sdc $cases/clock_tree.sdc
expect fail clock_leaf_far "clock_report: FAIL, clk leaf net clknet_1_1__leaf_clk of 7 registers is driven from 11.0 um" \
  scripts/clock_report.py $databases/clock_tree_leaf_far.odb --sdc $cases/clock_tree.sdc

# reserved-track coupling: the routed clock_tree design at a relaxed clock, then at a clock halfway
# between the block's own worst slow-corner setup slack and the one with the tracks filled, where
# the block alone meets it and the copy with the tracks filled must not
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
# the design has inverters, buffers and flip-flops only
slow_libs=$(echo $nldm/asap7sc7p5t_{INVBUF,SEQ}_LVT_SS_nldm_*)
fast_libs=$(echo $nldm/asap7sc7p5t_{INVBUF,SEQ}_LVT_FF_nldm_*)
coupling() {
  expect "$1" "coupling_$2" "$3" env COUPLING_ODB="$4" COUPLING_CASE_PERIOD="$5" COUPLING_CASE_HOLD="${hold_uncertainty:-0}" COUPLING_SDC="$cases/coupling_case.sdc" \
    SLOW_LIB_FILES="$slow_libs" FAST_LIB_FILES="$fast_libs" COUPLING_OUT="build/scripts/coupling/$2" \
    openroad -exit -no_splash scripts/reserved_track_coupling.tcl
}
# the slow row's setup slacks, tracks filled ($3) and the block's own ($6)
slow_row() {
  awk -v want="$2" '$1 == "coupling_case" && $2 == "slow" { found = 1; print "slow setup " $3 " ps with the tracks, " $6 " ps without"
    ok = want == "relaxed" ? $3 > 0 && $6 > $3 : $3 < 0 && $6 >= 0 } END { exit !(found && ok) }' "$out/$1.log"
}
coupling pass relaxed "PASS, setup met and hold at least +6 ps in every mode at both corners" $databases/coupling_routed.odb 1000
expect pass coupling_relaxed_slack "slow setup" slow_row coupling_relaxed relaxed
period=$(awk '$1 == "coupling_case" && $2 == "slow" { printf "%.3f", 1000 - ($3 + $6) / 2 }' "$out/coupling_relaxed.log")
coupling fail tight "negative slack with the tracks filled: setup coupling_case slow" $databases/coupling_routed.odb "${period:-0}"
expect pass coupling_tight_slack "slow setup" slow_row coupling_tight tight
# 12 ps of hold uncertainty leaves the fast corner's hold (16.1 ps with the tracks filled) at about
# 4 ps: met, but under the +6 ps bound
hold_uncertainty=12 coupling fail hold_short "hold under +6 ps with the tracks filled: hold coupling_case fast" \
  $databases/coupling_routed.odb 1000
coupling fail open "signal nets without a routed wire (1): crd_tready" $databases/coupling_open.odb 1000
coupling fail missing "reserved_coupling: missing $databases/no_such.odb" $databases/no_such.odb 1000
fast_libs="" coupling fail no_fast_libs "FAST_LIB_FILES is empty" $databases/coupling_routed.odb 1000
slow_libs=$(echo $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_*) coupling fail session \
  "the timing session of coupling_case failed" $databases/coupling_routed.odb 1000

# the SPEF rewrite on its own
spef() {
  mkdir -p "build/scripts/coupling/spef_$2"
  expect "$1" "coupling_spef_$2" "$3" python3 scripts/reserved_coupling_spef.py "$cases/coupling_$2.spef" \
    "build/scripts/coupling/spef_$2" --tracks 1
}
spef pass pass "2 of 2 block nets couple to the 1 track wires: 0.500 fF in 2 couplings, largest a 0.4000 fF"
max_spef=build/scripts/coupling/spef_pass/tracks_max.spef
expect pass coupling_spef_grounded "5 *1:1 0.0008" grep -F -x "5 *1:1 0.0008" $max_spef
expect pass coupling_spef_max_total "*D_NET *1 0.0016" grep -F -x "*D_NET *1 0.0016" $max_spef
expect pass coupling_spef_min_total "*D_NET *1 0.0008" \
  grep -F -x "*D_NET *1 0.0008" build/scripts/coupling/spef_pass/tracks_min.spef
spef fail unparsed "line 36: unparsed line '5 *1:1 *2:1 0.0002 fF'"
spef fail one_sided "the block nets list 2 couplings to track nets (0.0005), the track nets 1 (0.0004)"
spef fail none "no block net couples to a track wire"
spef fail truncated "ends inside the section of net chip_track_0"
expect fail coupling_spef_count "has 1 track nets, 2 were added" \
  python3 scripts/reserved_coupling_spef.py $cases/coupling_pass.spef build/scripts/coupling/spef_pass --tracks 2

# the abstract's MD5 against the one that every release keeps (tests/cases/scripts/lef_md5.lef is
# a short abstract written for this test)
expect pass lef_md5_equal "check_lef_md5: PASS, MD5 6d564921b254ceb49b5298f3ee8f6f22" \
  scripts/check_lef_md5.sh $cases/lef_md5.lef 6d564921b254ceb49b5298f3ee8f6f22
expect fail lef_md5_other "the abstract's MD5 is 6d564921b254ceb49b5298f3ee8f6f22, not dbf9c1da4886da05552e99f6bc46052a" \
  scripts/check_lef_md5.sh $cases/lef_md5.lef dbf9c1da4886da05552e99f6bc46052a
expect fail lef_md5_missing "check_lef_md5: FAIL, no abstract at $cases/no_such.lef" \
  scripts/check_lef_md5.sh $cases/no_such.lef dbf9c1da4886da05552e99f6bc46052a

echo "scripts test: $wrong wrong"
test $wrong -eq 0
