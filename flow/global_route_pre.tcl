# CLOCK LAYERS
# Clock nets take the signal layers. Held to M5 and M6, the global router sent
# the leaf nets that cross the goal tree's node macros 40 to 80 um south round
# them (259 um of route for 66 um of pins), a register 150 ps late at SS and a
# leaf input slew of 363 ps; on M2 to M7 no clock net routed over twice its
# Steiner length.

# LAYER ADJUSTMENTS
# With the platform's 0.25 on every layer, the routing trial put 42% of M2's
# capacity to use against 6% on M5 and none on M7, and the detailed router's
# markers were mostly M2 end-of-line and pin-access shorts. M2 and M3 get less
# of their capacity, the layers above more. Set here and not at the floorplan,
# so that the placer's routability model keeps the platform's figures.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is an average over the stack. The
# tree was built on M5's own values, and so are its estimates until the route.
set_wire_rc -clock -layer M5
