# Timing ECO on the routed database. Reads 5_route_pre_eco.odb with the parasitics of
# flow/eco_extract.tcl, those of the reserved-track coupling run (the couplings to a wire on every
# reserved M7 track doubled for late and dropped for early analysis), repairs register clock pins
# over the clock slew limit (flow/eco_clock.tcl), then slew, setup and hold with the cells in
# place, legalizes only new, resized and moved cells, reroutes only the nets whose pins were
# added, resized, moved or reconnected, and writes 5_route.odb. Nothing here may extract
# parasitics, which drops the router's patches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(LIMAY_SDC)
# as in the flow, the shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]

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
set state {}
foreach inst [$block getInsts] {
  dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
eco_clock::run
# Placement estimates, so that the repair estimates the nets that it makes or changes (without
# them it gave its new nets no wire, EST-0027 on run r6); the extracted parasitics again for
# every net; and estimates for the clock nets edited above. The clock edits come before the
# first estimate, whose callbacks would otherwise stop the repair (EST-0104). Clock nets that
# clock no register are routed on M5 and up, as in the tree's stage.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_extracted
eco_clock::estimate
repair_design -slew_margin 5
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# only new and resized cells move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $state $name] || [lindex [dict get $state $name] 0] ne [[$inst getMaster] getName]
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

# Nets of every cell that is new, resized or moved, and nets whose pins changed, lose their
# wires and are routed again. A threshold swap keeps the cell's footprint and pins, so its nets
# keep their wires.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $state $name]} {
    lassign [dict get $state $name] master x y
    if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && [list $x $y] eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [net_pins $net])} {
    dict set rerouted [$net getName] $net
  }
}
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
set_propagated_clock [all_clocks]
# the router's settings of the flow's detailed routing step
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# On a routed database the router keeps every wire and routes only the nets without one, but its
# first two iterations still visit every worker of the die: run v1's ECO spent 52 and 54 min on
# them for 630 nets. Its passes are therefore stepped here: one pass for the nets without wires,
# with workers three times the usual size, then passes that visit only the workers with markers.
# Each step's arguments are the worker size and offset, maze iterations, the DRC, marker and
# fixed-shape costs, the cost decay, the rip-up mode (3 for unrouted nets, 0 for markers) and
# whether to follow the guides, as in the router's own schedule.
proc eco_route {arguments} {
  detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$arguments -verbose 1
  drt::step_dr 21 0 3 8 0 8 0.95 3 1
  foreach step {{7 0 8 8 32 16 0.95 0 0} {7 -1 8 8 32 16 0.95 0 0} {7 -2 8 8 32 16 0.95 0 0}
                {7 -3 8 8 32 16 0.95 0 0} {7 0 8 16 32 24 0.95 0 0} {7 -1 8 16 32 24 0.95 0 0}
                {7 -2 8 32 32 32 0.95 0 0} {7 -3 8 32 32 80 0.95 0 0}} {
    if {[detailed_route_num_drvs] == 0} {
      break
    }
    drt::step_dr {*}$step
  }
  drt::step_end
  if {[detailed_route_num_drvs] > 0} {
    utl::error FLW 987 "[detailed_route_num_drvs] routing violations left after the ECO's routing"
  }
}
set block [ord::get_db_block]
for {set attempt 1} {[catch {tee -variable route_log [list eco_route $route_args]} message]} {incr attempt} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$attempt == 3 || ![llength $pins]} {
    utl::error FLW 977 "detailed routing of the ECO failed: $message"
  }
  foreach {- pin} $pins {
    set pin [string map {\\ {}} $pin]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 978 "DRT-1231 names $pin, which is not a connected pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set listing [open $::env(REPORTS_DIR)/5_eco_rerouted.txt a]
    puts $listing [[$iterm getNet] getName]
    close $listing
  }
  utl::info FLW 979 "[expr {[llength $pins] / 2}] pins without access, their nets are routed again"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 975 "ECO written to 5_route.odb, the routed database before it is 5_route_pre_eco.odb"
