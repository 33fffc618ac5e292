# GLOBAL ROUTING CAPACITY
# In run full-1, with the platform's flat 0.25 on M2 to M7, global routing left M2 at 44% and M7 at 1.4% of
# their capacity, and the first detailed routing pass ended with 38,478 violations, most of them on M2 (9,600
# end-of-line keep-out, 6,604 rechecks, 3,572 shorts) where the cells' pins are reached. Taking more of M2 and
# M3 away moves the longer wires up, where there is room: on the full-1 tree database this cut the M2 demand
# of global routing by 40% and M3 by 19%, for 4.8% more wire and no overflow (runs/route-layers.rst).
# Set here, not in the platform's global routing settings, which the placer reads as well.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
