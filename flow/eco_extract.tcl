# Parasitics for the timing ECO, extracted in a session of their own: extract_parasitics drops
# the router's patches from the loaded database, and a detailed route after it read every routed
# net without them (run r5's ECO, 789,001 markers 30% into its first iteration).
#
# The block must also meet timing with a switching wire on every reserved M7 track (the
# reserved-track coupling run). Those wires couple to the block's clock and data wires, and on
# run r6 they took 21 ps of hold from scan links between gated and ungated clock branches. The
# ECO therefore repairs against the coupling run's parasitics: the block's wires extracted with
# the track wires present, with the couplings to them doubled for late and dropped for early
# analysis. Both bound the block alone, whose wires see no track at all.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc

source $::env(LIMAY_FLOW)/reserved_track_wires.tcl
set tracks [reserved_track_wires::add [ord::get_db_block]]
utl::info FLW 980 "$tracks wires on the reserved M7 tracks for the ECO's extraction"

# OpenRCX grounds couplings below 0.1 fF by default, nearly all of the coupling to a track wire
define_process_corner -ext_model_index 0 X
suppress_message RCX 114
extract_parasitics -ext_model_file $::env(RCX_RULES) -coupling_threshold 0.0001
set out $::env(RESULTS_DIR)/5_route_eco
file mkdir $out
write_spef $out/tracks_raw.spef
exec python3 $::env(LIMAY_FLOW)/../scripts/reserved_coupling_spef.py $out/tracks_raw.spef $out \
  --tracks $tracks >@stdout 2>@stderr
file delete $out/tracks_raw.spef
# nothing here is written back to the database
