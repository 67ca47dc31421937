# After the global route stage's repairs, the clk leaf drivers trimmed by threshold flavour at the
# stage's own global-route parasitics, the hold misses that this makes repaired, and the route
# guides written again for the detailed router (runs/, release 1.2's tree trials, trial t7d).
#
# At trial t1c's tree only global route with the clock on M5 to M7 named the routed run's latest
# and earliest registers (71.8 ps there, 67.9 ps routed). A threshold flavour keeps the cell's
# footprint and pins, so no route changes. On trial t1c's tree, three passes with a tolerance of
# 8 ps took the stage's reading from 69.7 to 52.1 ps, and a fresh global route of the database
# written after the hold repair read 60.9 ps (79.0 ps untrimmed, which routed to 65.2 ps at
# sign-off); slow setup at the stage's end fell from +0.1 to -7.8 ps. Not yet routed.
source $::env(LIMAY_FLOW)/clock_tree.tcl
clock_tree::trim_leaves clk 8 3 {estimate_parasitics -global_routing}

# In the stage's own order: parasitics, repair, then the placement and the new nets' routes. After
# the swaps, repair_timing -hold stopped with EST-0104 unless the parasitics were estimated once
# from placement before the global-route ones (trial t7b).
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(LIMAY_FLOW)/stage_report.tcl
