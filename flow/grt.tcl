# ROUTING RESOURCES
# In the first routed pass, M2 end-of-line keep-outs at cell pins were 11,154
# of the 30,660 markers after the router's first iteration, and the first
# three iterations took 2.5 hours. Global routing therefore leaves half of M2
# free, which moves wires to M3 and above, where 70% or more is unused.
set_global_routing_layer_adjustment M2 0.5
