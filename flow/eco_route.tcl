# Detailed routing of the timing ECO (flow/eco.tcl), from its edited database 5_4_eco_edit.odb,
# whose wires are kept wherever the edits left them, and writes 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_edit.odb 5_route.sdc

# DRT-1231 (a pin without an access point) stops the router in its first iteration, on nets whose
# neighbours the ECO moved. The session then adds the named pins' nets to 5_eco_access_nets.txt
# and stops with FLW-0979, and the eco target starts a new session (flow/flow.mk), which destroys
# those nets' wires before it routes. A second detailed_route in the same session is not used: in
# run v8 it left 344 violations that its later passes, each over in under a second, did not touch.
set block [ord::get_db_block]
set access_nets $::env(REPORTS_DIR)/5_eco_access_nets.txt
if {[file exists $access_nets]} {
  set channel [open $access_nets]
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 964 "$access_nets names $name, which is not a net of 5_4_eco_edit.odb"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::info FLW 988 "wires of $name destroyed (DRT-1231 in an earlier session)"
  }
  close $channel
}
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

# On a routed database the router keeps every wire and, in its rip-up mode for unrouted nets, routes
# only the nets without one. Its first two iterations still reach every worker: a worker is
# skipped only when it holds neither a net to route (first iteration) nor a marker, and the router
# counts one marker in every worker of its iterations 0 and 1 (FlexDRWorker::initMarkers; the
# per-worker lines of run n3's ECO read prev_#DRVs 1 in all 2,430 workers of iteration 1). Run
# v1's ECO spent 52 and 54 min on them for 630 nets. Run n3's first pass (unrouted nets, workers of
# 21 gcells) took 26 to 30 min and left 570 markers, 486 of them within 0.6 um of its workers' edges,
# where a net crossing the edge is routed from both sides; its second pass with workers of 7 gcells
# then spent 70% of its 45 min in the 1,893 of 2,430 workers without a marker. The passes are
# therefore: one for the nets without wires, with workers of 21 gcells; the second, which reaches
# every worker anyway, with the same size shifted by half a worker, so that the first pass's edge
# markers lie inside its workers; then passes of 7 gcells, in which the router skips the workers
# without markers (or, with few markers left, works only around them). Each step's arguments are
# the worker size and offset, maze iterations, the DRC, marker and fixed-shape costs, the cost
# decay, the rip-up mode (3 for unrouted nets, 0 for markers) and whether to follow the guides, as
# in the router's own schedule.
proc eco_route {arguments} {
  detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$arguments -verbose 1
  drt::step_dr 21 0 3 8 0 8 0.95 3 1
  foreach step {{21 -10 8 8 32 16 0.95 0 0}
                {7 0 8 8 32 16 0.95 0 0} {7 -1 8 8 32 16 0.95 0 0} {7 -2 8 8 32 16 0.95 0 0}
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
if {[catch {tee -variable route_log [list eco_route $route_args]} message]} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {![llength $pins]} {
    utl::error FLW 977 "detailed routing of the ECO failed: $message"
  }
  foreach {- pin} $pins {
    # the database's names keep the netlist's escaped brackets, which the router prints as they are
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 978 "DRT-1231 names $pin, which is not a connected pin"
    }
    foreach file [list $access_nets $::env(REPORTS_DIR)/5_eco_rerouted.txt] {
      set listing [open $file a]
      puts $listing [[$iterm getNet] getName]
      close $listing
    }
  }
  utl::error FLW 979 "[expr {[llength $pins] / 2}] pins without access: their nets are added to $access_nets for a new session"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 975 "ECO written to 5_route.odb, the routed database before it is 5_route_pre_eco.odb"
