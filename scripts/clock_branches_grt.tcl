# clk register arrivals, gated branch offsets and port register arrivals at SS with global-route
# parasitics, for judging a tree before detailed routing; the placement estimates read long leaves early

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

# Port registers: the flops reached from a data port with a name of the specification's port
# prefixes through combinational cells only (clock gates and macros left out), with their
# arrivals against their own mean as the sign-off's port skew counts them, and the clock nets
# that hold them, latest last, with the leaf driver's input slew and its distance from the driver
# of the net above.
set block [ord::get_db_block]
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(crd_|mem_|res_|ring_in_|ring_out_)} [$bterm getName]]} {
    continue
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] != $forward || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {![string match ICG* [$master getName]]} {
          dict set port_registers [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$other isInputSignal] == !$forward && [$next getSigType] ni {POWER GROUND}} {
          lappend pending $next
        }
      }
    }
  }
}
set port_arrivals {}
set port_leaves {}
foreach name [dict keys $port_registers] {
  set clock_pin [[$block findInst $name] findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    puts "clock_branches_grt: port register $name has no clock pin"
    exit 1
  }
  set pin [get_pins [string map {\\ {}} $name]/CLK]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lappend port_arrivals $arrival
  dict lappend port_leaves [[$clock_pin getNet] getName] $arrival
}
if {![llength $port_arrivals]} {
  puts "clock_branches_grt: no clk port register"
  exit 1
}
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
set port_worst 0
foreach arrival $port_arrivals {
  set port_worst [expr {max($port_worst, abs($arrival - $port_mean))}]
}
puts [format "clk port registers %d: mean %.1f ps, min %.1f, max %.1f, furthest from the mean %.1f ps" \
  [llength $port_arrivals] $port_mean [tcl::mathfunc::min {*}$port_arrivals] \
  [tcl::mathfunc::max {*}$port_arrivals] $port_worst]
set rows {}
dict for {name arrivals} $port_leaves {
  lappend rows [list $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row name mean count
  set driver [[$block findNet $name] getFirstOutput]
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    puts [format "port leaf %-32s %3d %+7.1f ps" $name $count [expr {$mean - $port_mean}]]
    continue
  }
  set above [[$input getNet] getFirstOutput]
  lassign [$driver getAvgXY] found x y
  lassign [$above getAvgXY] found above_x above_y
  puts [format "port leaf %-32s %3d %+7.1f ps, %s input slew %.1f ps, %.1f um from the driver of %s" \
    $name $count [expr {$mean - $port_mean}] [[$inst getMaster] getName] \
    [get_property [get_pins [string map {\\ {}} [$inst getName]]/A] slew_max] \
    [ord::dbu_to_microns [expr {abs($x - $above_x) + abs($y - $above_y)}]] [[$input getNet] getName]]
}
