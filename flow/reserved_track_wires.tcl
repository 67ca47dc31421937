# A wire on every reserved M7 track (every third track of the layer's grid), each on a net of its
# own named chip_track_N, spanning the die's height: the tile-to-tile buses that the top routes
# over the block. Used by the reserved-track coupling run and by the timing ECO's extraction.
# Returns the number of wires added. The caller extracts with a coupling threshold low enough to
# keep the couplings to them (0.0001 fF), and must not write the database afterwards.
namespace eval reserved_track_wires {}

proc reserved_track_wires::add {block} {
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set die [$block getDieArea]
  set half [expr {[$m7 getWidth] / 2}]
  lassign [[$block findTrackGrid $m7] getGridPatternX 0] x count step
  set tracks 0
  for {} {$x + $half <= [$die xMax]} {incr x [expr {3 * $step}]} {
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create [odb::dbNet_create $block chip_track_$tracks]]
    $encoder newPath $m7 ROUTED
    # a path reaches half a width past its end points, so the wire spans exactly the die height
    $encoder addPoint $x [expr {[$die yMin] + $half}]
    $encoder addPoint $x [expr {[$die yMax] - $half}]
    $encoder end
    odb::delete_dbWireEncoder $encoder
    incr tracks
  }
  return $tracks
}
