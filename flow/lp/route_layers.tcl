# -----------------------------------------------------------------------------
# route_layers.tcl : signal layers, and clock trunks on the upper metals
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/route_layers.tcl

# Clock nets that reach no register or macro pin (the trunk, the branches and
# the nets into the clock gates) run on Metal4 and Metal5. Metal5 has about
# half the capacitance per micron of Metal2 to Metal4 (0.086 against 0.17 fF
# by the platform's layer figures), so each horizontal trunk segment switches
# half the charge.
set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
