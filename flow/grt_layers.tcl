# Run r2's detailed routing put 69% of its wire on M2 and M3 and 0.3% on M7, and ended its first
# pass with 22,893 violations, 71% of them on M2. The global router is therefore given less room on
# M2 and M3 than the platform's flat 25%, so that it lifts wire to M4 to M7. Set only here, where
# the placer doesn't read it.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
