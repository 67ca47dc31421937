# scan_replace fails on ASAP7, so every flop is swapped here for its scan twin of the same
# edge, drive and threshold voltage. SE and SI are tied low until the chains are stitched, which
# keeps the function. The twins have two more pins, so swapMaster can't be used.
set db [ord::get_db]
set block [ord::get_db_block]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
source $::env(LIMAY_FLOW)/scan_lib.tcl

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }

  set tie [odb::dbInst_create $block $tie_master ${name}_scan_tie]
  set tie_net [odb::dbNet_create $block ${name}_scan_tie]
  [$tie findITerm $tie_pin] connect $tie_net
  [$flop findITerm SE] connect $tie_net
  [$flop findITerm SI] connect $tie_net
  incr swapped
}

# every register but the reset synchronizers must now be a scan flop
set kept [scan_reset_synchronizers]
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && $inst ni $kept} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  utl::error FLW 901 "no scan twin for [llength $plain] registers: [lrange $plain 0 9]"
}
utl::info FLW 902 "scan_replace: $swapped flops swapped for scan twins, SE and SI tied low,\
  [llength $kept] reset synchronizer flops kept off the chains: [lmap inst $kept {$inst getName}]"
