# CLOCK LAYERS
# The tree was estimated on M5, so its nets are routed on M5 and M6.
set_routing_layers -clock M5-M6
