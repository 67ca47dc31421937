global sram_clock_pins
set block [ord::get_db_block]
source $::env(LIMAY_FLOW)/clock_tree.tcl

# root buffer at the port, no register on a tap net, leaf buffers at their registers
clock_tree::port_buffer clk BUFx24_ASAP7_75t_L
clock_tree::move_tap_registers clk
clock_tree::place_leaf_buffers clk 5

# leaf buffers of the ungated clk tree
set leaf_buffers [clock_tree::ungated_leaf_buffers clk]

# Each SRAM gets a clock buffer of its own beside its pins, fed by the net that feeds the nearest
# leaf buffer. It then switches with the registers of that leaf, whose own load stays as built.
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set macro_pins {}
foreach iterm $sram_clock_pins {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name pins} $macro_pins {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x [expr {$pin_x / [llength $pins]}]
    incr y [expr {$pin_y / [llength $pins]}]
  }
  set best {}
  foreach buffer $leaf_buffers {
    lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $buffer $distance]
    }
  }
  set parent [[[lindex $best 0] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 952 "$name clocked by sram_clock_buffer_$index from [$parent getName], beside leaf [[lindex $best 0] getName] [ord::dbu_to_microns [lindex $best 1]] um away"
  incr index
}

# The clk tree's cells above its leaves are SLVT, which takes about 14% off the insertion (run
# c1: 422.8 to 361.9 ps in the tree's estimate with every tree cell SLVT); the leaf drivers, the
# gates' enables and the registers stay LVT. With the leaf drivers SLVT too (run n3), the tree
# drew 16.3 mW at TT, and the sign-off's drop analysis read 3.026% on VDD (limit 3%); with the
# 1,397 leaf drivers of run n3's final layout LVT, its tree draws 13.9 mW and its mean register
# clock arrival at TT rises by 3.0 ps, and the same drop analysis with their power scaled so
# reads 2.98% (runs/, run n3).
clock_tree::swap_vt clk SL

# port budgets count from the built tree
set ::clock_tree_built 1
source $::env(LIMAY_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# nets above the leaves: drivers moved to their loads, then slow nets split, before the branches
# are balanced
source $::env(LIMAY_FLOW)/clock_split.tcl
clock_split::centre_trunks clk
clock_split::run_trunks clk

# gated branches balanced against the ungated registers, after the buffers that feed only late
# clock gates skip a stage
utl::info FLW 998 "[clock_tree::raise_gate_buffers clk 12 4] buffers in front of late clock gates moved up"
clock_tree::balance clk BUFx2_ASAP7_75t_L 12 1 8

# long clock leaves split, then chains in falling order of clock arrival, before hold repair
clock_split::run
source $::env(LIMAY_FLOW)/scan_restitch.tcl
scan_restitch::run 9
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency -scenes slow

# Setup is repaired with 30 ps in hand, because global routing's parasitics took about 55 ps
# off the slack that the placement estimate gives here.
repair_timing_helper -setup_margin 30
detailed_placement
check_placement -verbose

# legalization can push a leaf buffer off its registers
if {[llength [clock_tree::place_leaf_buffers clk 5]]} {
  detailed_placement
  check_placement -verbose
}

# Clock nets keep twice the spacing on M5 to M7. Wider wires would break the layers' width tables.
create_ndr -name clock_spacing -spacing {M5:M7 *2} -width {M5:M7 *1}
assign_ndr -ndr clock_spacing -all_clocks

estimate_parasitics -placement
source $::env(LIMAY_FLOW)/stage_report.tcl
