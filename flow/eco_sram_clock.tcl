# One-off connectivity edit for run v8's routed database (built at 2984193), outside the flow and
# CI, sourced by the timing ECO (flow/eco.tcl) when LIMAY_ECO_PRE_REPAIR_TCL names it:
#
#     make eco LIMAY_ECO_PRE_REPAIR_TCL=$PWD/flow/eco_sram_clock.tcl
#
# Run v8's tree stage (flow/cts_repair.tcl at 2984193) looked for the leaf buffers nearest the
# SRAMs by walking from clk through every cell but scan flops, clock gates and macros, so it went
# on through the reset synchronizer's DFFASRHQNx1 flops into the data logic and fed three of the
# SRAMs' clock buffers from a data net (u_scatter.stage3_entry). The sign-off's equivalence check
# found the six clock pins of those macros different from the synthesized netlist. The walk is
# mended in flow/clock_tree.tcl (clock_tree::ungated_leaf_buffers), so a new run needs no edit.
source $::env(LIMAY_FLOW)/clock_tree.tcl

# Each sram_clock_buffer_* whose input is not a net of the clk tree is fed from the net that feeds
# the nearest ungated leaf buffer, as the mended tree stage would choose, but through a feed buffer
# of its own placed beside that leaf buffer: the three SRAMs on the east edge lie 24 to 99 um from
# it, and that wire on the leaf's parent net read 117.9 ps of slew at its loads (FLW-0986, tried
# without the feed buffer), which would have slowed every leaf on the net. The SRAMs then switch
# one buffer later than the registers of that leaf. flow/eco.tcl estimates the edited nets as
# placed (as it does its own clock edits), times the SRAMs' paths, repairs them, legalizes the new
# buffer and routes the edited nets again, since their pins changed.
set block [ord::get_db_block]
set clock_nets [clock_tree::nets clk]
set leaf_buffers [clock_tree::ungated_leaf_buffers clk]
set buffers 0
set feeds {}
foreach inst [$block getInsts] {
  if {![string match sram_clock_buffer_* [$inst getName]]} {
    continue
  }
  incr buffers
  set input [$inst findITerm A]
  set old [$input getNet]
  if {$old ne "NULL" && [lsearch -exact $clock_nets $old] >= 0} {
    continue
  }
  lassign [[$inst findITerm Y] getAvgXY] found x y
  set best {}
  foreach buffer $leaf_buffers {
    lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $buffer $distance]
    }
  }
  if {$best eq {}} {
    utl::error FLW 904 "no leaf buffer of clk found"
  }
  set leaf [lindex $best 0]
  # one feed buffer for every SRAM clock buffer that this leaf's parent net takes
  if {![dict exists $feeds [$leaf getName]]} {
    set index [dict size $feeds]
    set feed [odb::dbInst_create $block [$inst getMaster] sram_clock_feed_$index]
    set net [odb::dbNet_create $block sram_clock_feed_${index}_net]
    $net setSigType CLOCK
    set parent [[$leaf findITerm A] getNet]
    [$feed findITerm A] connect $parent
    [$feed findITerm Y] connect $net
    $feed setLocation {*}[$leaf getLocation]
    $feed setPlacementStatus PLACED
    lappend eco_clock::edited $parent $net
    dict set feeds [$leaf getName] $net
    utl::info FLW 909 "sram_clock_feed_$index from [$parent getName], beside leaf [$leaf getName]"
  }
  set net [dict get $feeds [$leaf getName]]
  set old_name [expr {$old eq "NULL" ? "no net" : [$old getName]}]
  $input disconnect
  $input connect $net
  if {$old ne "NULL"} {
    lappend eco_clock::edited $old
  }
  utl::info FLW 905 "[$inst getName]: input from $old_name to [$net getName], [ord::dbu_to_microns [lindex $best 1]] um from leaf [$leaf getName]"
  lappend mended [$inst getName]
}
if {$buffers != 9} {
  utl::error FLW 906 "expected 9 SRAM clock buffers, found $buffers"
}
if {![info exists mended]} {
  utl::error FLW 907 "every SRAM clock buffer is fed from the clk tree: this database needs no such edit"
}
utl::info FLW 908 "[llength $mended] of $buffers SRAM clock buffers fed again from the clk tree"
