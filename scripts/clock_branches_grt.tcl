# clk register arrivals and gated branch offsets at SS with global-route parasitics, for judging a
# tree before detailed routing; the placement estimates read long leaves early

foreach name {CLOCK_GRT_ODB CLOCK_GRT_SDC CLOCK_GRT_LIBS CLOCK_GRT_LAYERS CLOCK_GRT_ROUTING} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_branches_grt: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CLOCK_GRT_ODB)]} {
  puts "clock_branches_grt: no database $::env(CLOCK_GRT_ODB)"
  exit 1
}

foreach lib $::env(CLOCK_GRT_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_GRT_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# the global route stage's layers: signals from the lowest routing layer, the clock from its own
# lowest layer. Read with the clock on M2 to M7 instead, trial t1c's tree put its latest and
# earliest registers elsewhere than the routed run did.
if {[llength $::env(CLOCK_GRT_ROUTING)] != 3} {
  puts "clock_branches_grt: CLOCK_GRT_ROUTING is not three layers: $::env(CLOCK_GRT_ROUTING)"
  exit 1
}
lassign $::env(CLOCK_GRT_ROUTING) lowest highest clock_lowest
set_routing_layers -signal $lowest-$highest -clock $clock_lowest-$highest
source $::env(CLOCK_GRT_LAYERS)
global_route -allow_congestion
set ::clock_tree_built 1
source $::env(CLOCK_GRT_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
source [file dirname [info script]]/../flow/clock_tree.tcl

# every clk register
set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
  if {[get_full_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {![llength $arrivals]} {
  puts "clock_branches_grt: no clk register"
  exit 1
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts [format "clk registers %d: mean %.1f ps, min %.1f, max %.1f, 1st percentile %.1f, 99th %.1f" \
  $count [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [lindex $arrivals 0] [lindex $arrivals end] \
  [lindex $arrivals [expr {$count / 100}]] [lindex $arrivals [expr {$count * 99 / 100}]]]

# gated branches against the ungated registers
set target [clock_tree::mean_arrival [clock_tree::ungated_registers clk]]
puts [format "ungated mean %.1f ps" $target]
foreach net [clock_tree::nets clk] {
  foreach iterm [clock_tree::loads $net] {
    if {[string match ICG* [clock_tree::master $iterm]]} {
      set registers [clock_tree::registers_below [clock_tree::output [$iterm getInst]]]
      if {[llength $registers]} {
        puts [format "branch %-60s %4d %+7.1f ps" [[$iterm getInst] getName] [llength $registers] \
          [expr {[clock_tree::mean_arrival $registers] - $target}]]
      }
    }
  }
}
