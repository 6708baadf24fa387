# The platform's clock wire resistance (2.5 ohm/um) put the estimated insertion about 0.4 ns
# above the routed tree's SPEF at the slow corner, so the tree is built and trimmed against
# Metal4's resistance instead.
set_wire_rc -clock -layer Metal4

source flow/clock_trunk.tcl
