# After the global route stage's repairs, the clk leaves trimmed at the stage's own global-route
# parasitics, the setup and hold misses that this makes repaired, the cells legalized and joined
# to the supplies, and the route guides written again for the detailed router.
#
# Global route with the clock on M5 to M7 names the routed run's latest and earliest registers
# (trial t1c: 71.8 ps there, 67.9 ps routed). First the gated branches that the tree stage's balance
# left late lose their delay buffer (trial i on run v14's untrimmed global route: 21 buffers, the
# latest register 419.4 to 411.6 ps); then the leaf drivers stay LVT (specification, Clock tree and
# Vt), and an early leaf gets an SLVT BUFx2 in front of its driver (flow/clock_tree.tcl).
source $::env(LIMAY_FLOW)/clock_tree.tcl
clock_tree::drop_gate_delays clk 8 {estimate_parasitics -global_routing}
clock_tree::trim_leaves clk BUFx2_ASAP7_75t_SL 8 4 {estimate_parasitics -global_routing}

# In the stage's own order: parasitics, repair, then the placement and the new nets' routes. After
# the trim, repair_timing stopped with EST-0104 unless the parasitics were estimated once from
# placement before the global-route ones (trial t7b, and run v14's trials). The delay buffers
# start the registers of early leaves later, and the paths that they launch lose that delay;
# setup is repaired with 5 ps in hand before hold.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
global_connect

source $::env(LIMAY_FLOW)/stage_report.tcl
