# LAYER CAPACITY
# With the platform's flat 0.25 the global route loaded M2 and M3 to 35% and 51% and left M4 and M6 at 15% and 2%
# (run p9), and the detailed router spent most of its passes on M2 and M3 spacing. Derating M2 and M3 more and M4
# to M6 less moved 17% of the M2 and M3 demand up, for 1.6% more wire (run p9a, no overflow).
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
