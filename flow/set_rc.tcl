source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is an average over the stack. The
# tree is routed on M5, so its wires are estimated with M5's own values.
set_wire_rc -clock -layer M5
