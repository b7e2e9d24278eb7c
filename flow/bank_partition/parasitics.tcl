source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at about 51 ohm/um. The tree is routed on M4 to M6, which M5 (19 ohm/um) stands
# for better.
set_wire_rc -clock -layer M5
