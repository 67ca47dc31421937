# After the global route stage's repairs: the clk leaf drivers trimmed by threshold flavour at the
# stage's own global-route parasitics, the hold misses that this makes repaired, and the route
# guides written again for the detailed router.
#
# At trial t1c's tree the placement estimate and the routed run disagreed on the latest and
# earliest registers; global route with the clock on M5 to M7 agreed with the routed run (skew
# 71.8 ps there, 67.9 ps routed, the same registers at both ends). Trimmed at the tree stage
# (trial t7), the reading did not hold: at global route the array's row 0 leaves, made RVT there
# as early, came out 54 ps late. Here the reading is the one whose guides the router follows, and
# a threshold flavour keeps the cell's footprint and pins, so no route changes. Three passes, each
# against the mean that the last one left: on trial t1c's tree they took the skew at global route
# from 71.8 to 56.2, 54.8 and 49.8 ps. A last call, with no leaf beyond its tolerance, reports
# the spread that they leave.
source $::env(LIMAY_FLOW)/clock_tree.tcl
foreach tolerance {10 10 8} {
  clock_tree::trim_leaves clk $tolerance
}
clock_tree::trim_leaves clk 1000

# In the stage's own order: parasitics, repair, then the placement and the new nets' routes. The
# threshold swaps leave the estimator's state such that the repair stops (EST-0104) unless the
# parasitics are estimated once from placement before the global-route ones (seen on trial t1c's
# tree: repair_timing -hold stopped after the global-route estimate alone and ran after both).
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(LIMAY_FLOW)/stage_report.tcl
