proc fail {message} {
  puts "reserved_coupling: $message"
  exit 1
}

# hold with the reserved tracks switching, as with the block alone (specification, Clock tree and Vt)
set hold_bound_ps 6

# inputs
set scripts [file dirname [file normalize [info script]]]
set odb $::env(COUPLING_ODB)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach name {COUPLING_SDC SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![llength $::env($name)]} {
    fail "$name is empty"
  }
}
foreach file [concat $odb $rules $::env(COUPLING_SDC) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
set out [file normalize $::env(COUPLING_OUT)]
file mkdir $out
file delete {*}[glob -nocomplain $out/*.spef $out/*.log $out/coupled_nets.txt]

# routed database
read_db $odb
set block [ord::get_db_block]
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
      && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  fail "signal nets without a routed wire ([llength $open]): [lrange $open 0 9]"
}

# The rules and the technology LEF give no via resistance. The flow's load_design sets it from the
# platform's setRC.tcl before every extraction, so the cut layers get the same values here.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# OpenRCX grounds couplings below 0.1 fF by default, nearly all of the coupling to a track wire, so
# both extractions keep them down to 0.0001 fF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules -coupling_threshold 0.0001
write_spef $out/block.spef

# a wire on every reserved track, each on a net of its own
source [file join $scripts .. flow reserved_track_wires.tcl]
set tracks [reserved_track_wires::add $block]
set m7 [$tech findLayer M7]
set die [$block getDieArea]

# extraction with the track wires, which have no terminals
suppress_message RCX 114
extract_parasitics -ext_model_file $rules -coupling_threshold 0.0001
write_spef $out/tracks_raw.spef
puts [format "%d wires on the reserved M7 tracks, %.3f um wide and %.3f um long" $tracks \
  [ord::dbu_to_microns [$m7 getWidth]] [ord::dbu_to_microns [$die dy]]]
exec python3 $scripts/reserved_coupling_spef.py $out/tracks_raw.spef $out --tracks $tracks >@stdout 2>@stderr

# one timing session for each mode
set ::env(COUPLING_ODB) [file normalize $odb]
set ::env(COUPLING_OUT) $out
set modes {}
set results {}
foreach sdc $::env(COUPLING_SDC) {
  set mode [file rootname [file tail $sdc]]
  lappend modes $mode
  set log $out/time_$mode.log
  set ::env(COUPLING_MODE_SDC) [file normalize $sdc]
  if {[catch {exec openroad -exit -no_splash $scripts/reserved_coupling_timing.tcl > $log 2>@1}]} {
    fail "the timing session of $mode failed (log $log)"
  }
  set file [open $log]
  foreach {- corner setup tns hold} [regexp -all -inline -line {^slack (\S+) (\S+) (\S+) (\S+)$} [read $file]] {
    dict set results $mode $corner [list $setup $tns $hold]
  }
  close $file
}

# report
puts [format "%-16s %-6s %9s %9s %9s %11s %11s %11s" mode corner WNS TNS hold "block WNS" "block TNS" "block hold"]
set negative {}
set short {}
foreach mode $modes {
  foreach corner {slow fast} {
    lassign [dict get $results $mode ${corner}_tracks] setup tns hold
    puts [format "%-16s %-6s %9.2f %9.2f %9.2f %11.2f %11.2f %11.2f" $mode $corner $setup $tns $hold \
      {*}[dict get $results $mode $corner]]
    if {$setup < 0} {
      lappend negative "setup $mode $corner $setup ps"
    }
    if {$hold < $hold_bound_ps} {
      lappend short "hold $mode $corner $hold ps"
    }
  }
}
set misses {}
if {[llength $negative]} {
  lappend misses "negative slack with the tracks filled: [join $negative {, }]"
}
if {[llength $short]} {
  lappend misses "hold under +$hold_bound_ps ps with the tracks filled: [join $short {, }]"
}
if {[llength $misses]} {
  fail "[join $misses {; }] (paths in $out/time_*.log)"
}
puts "reserved_coupling: PASS, setup met and hold at least +$hold_bound_ps ps in every mode at both corners with the tracks filled"
