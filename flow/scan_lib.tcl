# Procedures that scan stitching (flow/scan_chains.tcl) and restitching after the clock tree
# (flow/scan_restitch.tcl) share.

# the first stages of the synchronizers, by the name that synthesis keeps
proc scan_first_stages {} {
  set first_stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {*.first_stage$_*} [$inst getName]]} {
      lappend first_stages $inst
    }
  }
  if {![llength $first_stages]} {
    utl::error FLW 942 "no synchronizer first stage found by name"
  }
  return $first_stages
}

# A synchronizer's first stage must not end a chain, where scan_out would sample it. It moves one
# place up the chain instead.
proc scan_keep_off_end {chain first_stages} {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [lindex $chain $last] in $first_stages} {
    set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
    incr last -1
  }
  if {[lindex $chain end] in $first_stages} {
    utl::error FLW 943 "every register of a chain is a synchronizer first stage"
  }
  return $chain
}
