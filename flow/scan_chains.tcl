source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
set clk_chains 8

# registers of each clock, through its clock gates
proc clock_registers {port} {
  set registers {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      if {[string match SDF* $master]} {
        lappend registers $inst
      } elseif {[scan_reset_synchronizer $inst]} {
        continue
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        utl::error FLW 941 "$port reaches [$inst getName] ($master) before the tree is built"
      }
    }
  }
  return $registers
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain climbs the west half of its strip and comes back down the east half, so both ends
# lie near the south edge where the scan ports are. Bands are four rows high.
proc strip_order {registers} {
  set band [expr {4 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set by_x [lsort -integer -index 1 [lmap inst $registers {list $inst {*}[center $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
    set keyed {}
    foreach entry $part {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      if {$side eq "east"} {
        set row [expr {-$row}]
      }
      lappend keyed [list $inst $row $along]
    }
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

source $::env(LIMAY_FLOW)/scan_lib.tcl
set first_stages [scan_first_stages]
scan_reset_synchronizers

# clk chains from strips of equal register count, west to east, and one ring_clk chain
set clk_registers [lsort -integer -index 1 [lmap inst [clock_registers clk] {list $inst [lindex [center $inst] 0]}]]
set ring_registers [clock_registers ring_clk]
set total [llength $clk_registers]
set chains {}
for {set index 0} {$index < $clk_chains} {incr index} {
  set first [expr {$index * $total / $clk_chains}]
  set last [expr {($index + 1) * $total / $clk_chains - 1}]
  set strip [lmap entry [lrange $clk_registers $first $last] {lindex $entry 0}]
  lappend chains [scan_keep_off_end [strip_order $strip] $first_stages]
}
lappend chains [scan_keep_off_end [strip_order $ring_registers] $first_stages]

set register_count [expr {$total + [llength $ring_registers]}]
set scan_flops [llength [lmap inst [$block getInsts] {
  expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
if {$register_count != $scan_flops} {
  utl::error FLW 944 "$register_count registers on clk and ring_clk, but $scan_flops scan flops"
}

# scan enable, buffered at its port
set scan_en_port [[$block findBTerm scan_en] getNet]
set scan_en_net [odb::dbNet_create $block scan_en_buffered]
set scan_en_buffer [odb::dbInst_create $block $buffer_master scan_en_buffer]
[$scan_en_buffer findITerm A] connect $scan_en_port
[$scan_en_buffer findITerm Y] connect $scan_en_net
foreach iterm [$scan_en_port getITerms] {
  if {[$iterm getInst] ne $scan_en_buffer} {
    $iterm disconnect
    $iterm connect $scan_en_net
  }
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
place_near $scan_en_buffer [$port_box xMin] [[$block getCoreArea] yMin]

# stitching
# SDFH has only QN, so each register passes on the inverse of what it shifted in. A chain
# of n registers delivers its input inverted n times.
set ties {}
set lengths {}
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  [$input_buffer findITerm Y] connect $previous
  set port_box [[lindex [$scan_in getBPins] 0] getBBox]
  place_near $input_buffer [$port_box xMin] [[$block getCoreArea] yMin]

  foreach flop $chain {
    foreach pin {SI SE} {
      set iterm [$flop findITerm $pin]
      set tie_net [$iterm getNet]
      if {$tie_net ne "NULL"} {
        dict set ties [$tie_net getName] $tie_net
        $iterm disconnect
      }
    }
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_en_net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$flop getName]_scan_out]
    }
    set previous [$output getNet]
  }

  # the port's tie goes, and a buffer beside the last register drives the port
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $port_net
  set last_box [[lindex $chain end] getBBox]
  place_near $output_buffer [$last_box xMin] [$last_box yMin]

  lappend lengths [llength $chain]
  incr index
}

# the ties that held SI and SE low
set removed 0
dict for {name net} $ties {
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]] || [llength [$net getITerms]] != 1} {
      utl::error FLW 945 "scan tie net $name still has loads"
    }
    odb::dbInst_destroy $tie
    incr removed
  }
  odb::dbNet_destroy $net
}
utl::info FLW 946 "scan chains of [join $lengths {, }] registers, $removed ties removed"

# The flow times the shift paths, so scan_en is left free from here on. Sign-off holds it in
# each mode by case analysis.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
global_connect

report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/3_scan.odb
orfs_write_sdc $::env(RESULTS_DIR)/3_scan.sdc
