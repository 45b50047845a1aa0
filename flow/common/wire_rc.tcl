source $::env(PLATFORM_DIR)/setRC.tcl

# the platform prices clock wires at 51 ohm/um, while the tree routes on M4 and M5 at about 20.
# estimates then follow those two layers, horizontal first
set_wire_rc -clock -layers $::env(FSC_CLOCK_LAYERS)
