define_corners slow fast slow_tracks fast_tracks
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
    read_liberty -corner ${corner}_tracks $lib
  }
}
read_db $::env(COUPLING_ODB)

# the block as routed, and with the track couplings doubled for late and dropped for early analysis
set out $::env(COUPLING_OUT)
foreach corner {slow fast} {
  read_spef -corner $corner $out/block.spef
  read_spef -corner ${corner}_tracks -max $out/tracks_max.spef
  read_spef -corner ${corner}_tracks -min $out/tracks_min.spef
}

# The mode's constraints come after the parasitics: their port budgets count from the register
# nearest the mean clock arrival, chosen when they are read. Read before the parasitics, the shift
# mode counted from a register 3.3 ps before the mean at FF on run v15's layout, and its port hold
# read 5.4 ps harder than with the parasitics first (u_loader.skid_data[216]: +10.5 against
# +15.9 ps, block alone).
set ::clock_tree_built 1
source $::env(COUPLING_MODE_SDC)
set_propagated_clock [all_clocks]

foreach corner {slow fast slow_tracks fast_tracks} {
  puts [format "slack %s %.2f %.2f %.2f" $corner [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
    [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}
foreach corner {slow_tracks fast_tracks} {
  report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {cap slew} -digits 1
  report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {cap slew} -digits 1
}
