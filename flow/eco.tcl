# Timing ECO on the routed database. Reads 5_route_pre_eco.odb with the parasitics of
# flow/eco_extract.tcl, those of the reserved-track coupling run (the couplings to a wire on every
# reserved M7 track doubled for late and dropped for early analysis), repairs register clock pins
# over the clock slew limit (flow/eco_clock.tcl), then slew, setup and hold with the cells in
# place, legalizes only new, resized and moved cells, reroutes only the nets whose pins were
# added, resized, moved or reconnected, and writes 5_4_eco_edit.odb, whose nets
# flow/eco_route.tcl routes. Nothing here may extract parasitics, which drops the router's
# patches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# the extracted parasitics of every net
set ::spef_dir $::env(RESULTS_DIR)/5_route_eco
foreach file {tracks_max.spef tracks_min.spef} {
  if {![file exists $::spef_dir/$file]} {
    utl::error FLW 971 "no extracted parasitics at $::spef_dir/$file: run flow/eco_extract.tcl first"
  }
}
proc read_extracted {} {
  foreach corner {slow fast} {
    read_spef -corner $corner -max $::spef_dir/tracks_max.spef
    read_spef -corner $corner -min $::spef_dir/tracks_min.spef
  }
}
read_extracted
# The constraints come after the parasitics: their port budgets count from the register nearest the
# mean clock arrival, chosen when they are read. Read before the parasitics, on run v15's routed
# database, that was u_mapper.u_merge.g_stage[2].lanes_q[113] in place of
# u_mapper.u_out_window.slot1_data[60].
set ::clock_tree_built 1
source $::env(LIMAY_SDC)
# as in the flow, the shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]
source $::env(LIMAY_FLOW)/eco_clock.tcl

proc eco_slack {} {
  set slack {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      dict set slack $corner $delay [expr {[sta::worst_slack_scene $corner $delay] * 1e12}]
    }
  }
  return $slack
}

set before [eco_slack]
utl::info FLW 972 "before the ECO: $before"
set worst [tcl::mathfunc::min {*}[concat {*}[dict values [dict map {corner delays} $before {dict values $delays}]]]]
set setup_margin [expr {[info exists ::env(LIMAY_ECO_SETUP_MARGIN)] ? $::env(LIMAY_ECO_SETUP_MARGIN) : 5}]
# Hold is repaired to 12 ps: the block must keep 6 ps at every corner, alone and with the
# reserved tracks switching, and run v1's ECO, repairing to 8 ps, left 0.13 ps at FF in the
# coupling run.
set hold_margin [expr {[info exists ::env(LIMAY_ECO_HOLD_MARGIN)] ? $::env(LIMAY_ECO_HOLD_MARGIN) : 12}]

utl::info FLW 976 "[sta::max_slew_violation_count] pins over their slew limit"
if {$worst >= 0 && [llength [find_timing_paths -path_delay max -slack_max 0]] == 0
    && [llength [find_timing_paths -path_delay min -slack_max $hold_margin]] == 0
    && [sta::max_slew_violation_count] == 0 && [dict size [eco_clock::over_limit]] == 0} {
  file copy -force $::env(RESULTS_DIR)/5_route_pre_eco.odb $::env(RESULTS_DIR)/5_route.odb
  utl::info FLW 973 "no violation: the routed database is left as it is"
  exit
}

set block [ord::get_db_block]
remove_fillers

# each cell's master and place, and each signal net's pins, before the repair
set ::state {}
foreach inst [$block getInsts] {
  dict set ::state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set ::pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set ::pins [$net getName] [net_pins $net]
  }
}

# nets of every cell that is new, resized or moved, and nets whose pins changed. A threshold swap
# keeps the cell's footprint and pins, so its nets keep their wires.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}
proc edited_nets {} {
  set block [ord::get_db_block]
  set edited {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::state $name]} {
      lassign [dict get $::state $name] master x y
      if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && [list $x $y] eq [$inst getLocation]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set edited [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $::pins [$net getName]] || [dict get $::pins [$net getName]] ne [net_pins $net])} {
      dict set edited [$net getName] $net
    }
  }
  return $edited
}

global_route -start_incremental
eco_clock::run
# a connectivity edit of one run's database, outside the flow (flow/eco_sram_clock.tcl)
if {[info exists ::env(LIMAY_ECO_PRE_REPAIR_TCL)] && $::env(LIMAY_ECO_PRE_REPAIR_TCL) ne ""} {
  source $::env(LIMAY_ECO_PRE_REPAIR_TCL)
}
# Placement estimates, so that the repair estimates the nets that it makes or changes (without
# them it gave its new nets no wire, EST-0027 on run r6); the extracted parasitics again for
# every net; and estimates for the clock nets edited above. The clock edits come before the
# first estimate, whose callbacks would otherwise stop the repair (EST-0104). Clock nets that
# clock no register are routed on M5 and up, as in the tree's stage.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# A timing query between the estimate and the extracted read, so that the repairs start from the
# extracted parasitics. Without it some nets kept their placement estimates: run v8's ECO read
# fast hold +12.0 ps after its repair where its own extraction read +1.2 ps on an SRAM data pin.
sta::worst_slack_scene fast min
read_extracted
eco_clock::estimate
repair_design -slew_margin 5
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# Each repair is read again with the extracted parasitics and estimates for the edited nets only,
# and hold is repaired again while that reading is under the bound. The tracks' couplings make
# this reading about 3 ps harder than the block alone (run v8, u_in_bank.u_macro/wd_in[242]), so
# the bound of 8 ps keeps the specification's 6 ps with the tracks switching and some to spare.
set hold_bound [expr {[info exists ::env(LIMAY_ECO_HOLD_BOUND)] ? $::env(LIMAY_ECO_HOLD_BOUND) : 8}]
for {set pass 1} {1} {incr pass} {
  read_extracted
  eco_clock::estimate
  set edited [edited_nets]
  foreach net [dict values $edited] {
    est::estimate_parasitic_net [get_nets [eco_clock::sta_name $net]]
  }
  set reading [eco_slack]
  utl::info FLW 915 "reading $pass after the repair, [dict size $edited] edited nets estimated: $reading"
  set hold [tcl::mathfunc::min [dict get $reading slow min] [dict get $reading fast min]]
  if {$hold >= $hold_bound} {
    break
  }
  if {$pass == 4} {
    utl::warn FLW 916 "hold reads $hold ps after $pass repairs, under the ECO's bound of $hold_bound ps"
    break
  }
  repair_timing -hold -hold_margin $hold_margin
}

# only new and resized cells move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::state $name] || [lindex [dict get $::state $name] 0] ne [[$inst getMaster] getName]
      || $inst in $eco_clock::moved} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the edited nets lose their wires and are routed again
set rerouted [edited_nets]
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 974 "[llength $changed] cells added or resized, [dict size $rerouted] nets rerouted"
set listing [open $::env(REPORTS_DIR)/5_eco_rerouted.txt w]
puts $listing [join [lsort [dict keys $rerouted]] \n]
close $listing
global_route -end_incremental

global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
utl::info FLW 970 "ECO edits written to 5_4_eco_edit.odb; flow/eco_route.tcl routes them"
