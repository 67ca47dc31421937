# After the global route stage's repairs, the clk leaf drivers trimmed by LVT buffer size at the
# stage's own global-route parasitics, the hold misses that this makes repaired, the cells
# legalized and the route guides written again for the detailed router.
#
# Global route with the clock on M5 to M7 names the routed run's latest and earliest registers
# (trial t1c: 71.8 ps there, 67.9 ps routed). The leaf drivers stay LVT (specification, Clock tree
# and Vt), so the trim changes their size, not their threshold flavour; each pass routes the
# resized drivers' nets again before it reads the arrivals (flow/clock_tree.tcl).
source $::env(LIMAY_FLOW)/clock_tree.tcl
clock_tree::trim_leaves clk 8 5 {estimate_parasitics -global_routing}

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
