# Procedures that scan stitching (flow/scan_chains.tcl) and restitching after the clock tree
# (flow/scan_restitch.tcl) share.

# The kit has no scan flop with an asynchronous clear, so the four flops of the two reset
# synchronizers stay off the chains. In test_mode the reset ports drive the domains directly and
# these flops steer nothing. They are matched by cell and by the name that synthesis gives them.
proc scan_reset_synchronizer {inst} {
  return [expr {[regexp {^DFFASRHQNx1_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]
    && [regexp {^u_(core|ring)_reset_sync\.(first_stage|released)\$_DFF_PN0_$} [$inst getName]]}]
}

proc scan_reset_synchronizers {} {
  set flops [lmap inst [[ord::get_db_block] getInsts] {
    expr {[scan_reset_synchronizer $inst] ? $inst : [continue]}
  }]
  if {[llength $flops] != 4} {
    utl::error FLW 947 "[llength $flops] reset synchronizer flops found by cell and name, not 4"
  }
  return $flops
}

# the first stages of the synchronizers on the chains, by the name that synthesis keeps
proc scan_first_stages {} {
  set first_stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {*.first_stage$_*} [$inst getName]] && ![scan_reset_synchronizer $inst]} {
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
