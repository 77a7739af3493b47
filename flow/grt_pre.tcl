# CLOCK LAYERS
# The clock nets above the leaf drivers go on M6 and M7, whose resistance is about 60% of M4 and M5's, in place
# of the platform's M4 to M7 that the floorplan stage sets. The global router gives the clock range only to
# clock nets that drive no register clock pin, so the leaf nets keep the signal layers, and the cluster nets,
# which drive clock gates and leaf buffers, go up with the trunk and branches.
set_routing_layers -clock M6-M7
