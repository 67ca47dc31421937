# Worst slew at the register clock pins of a routed database at one corner, with parasitics that
# OpenRCX extracts here, against a limit. The database is read, not written.
foreach name {CLOCK_SLEW_ODB CLOCK_SLEW_LIBS CLOCK_SLEW_SDC CLOCK_SLEW_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_slew: $name is not set"
    exit 1
  }
}
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] ? $::env(CLOCK_SLEW_LIMIT_PS) : 60}]
foreach file [list $::env(CLOCK_SLEW_ODB) $::env(CLOCK_SLEW_SDC) $::env(CLOCK_SLEW_RULES) {*}$::env(CLOCK_SLEW_LIBS)] {
  if {![file exists $file]} {
    puts "clock_slew: missing $file"
    exit 1
  }
}

read_db $::env(CLOCK_SLEW_ODB)
suppress_message STA 1212
foreach library $::env(CLOCK_SLEW_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)
set_propagated_clock [all_clocks]

# OpenRCX grounds couplings below 0.1 fF by default
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CLOCK_SLEW_RULES) -coupling_threshold 0.0001

set pins [all_registers -clock_pins]
if {![llength $pins]} {
  puts "clock_slew: no register clock pins"
  exit 1
}
set over 0
set rows {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    puts "clock_slew: no slew at [get_full_name $pin]"
    exit 1
  }
  lappend rows [list $slew [get_full_name $pin]]
  if {$slew > $limit} {
    incr over
  }
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach row [lrange $rows 0 4] {
  puts [format "clock_slew: %.1f ps %s" {*}$row]
}
puts [format "clock_slew: %d register clock pins, worst %.1f ps, %d over %s ps" [llength $rows] [lindex $rows 0 0] $over $limit]
if {$over} {
  puts "clock_slew: FAIL"
  exit 1
}
puts "clock_slew: PASS"
