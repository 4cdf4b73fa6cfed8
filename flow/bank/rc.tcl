# Wire estimates for placement-stage timing

source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree will run on M5 (about 19 ohm/um), not on the platform's
# average of 51 ohm/um.
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M5 -clock M4-M5
