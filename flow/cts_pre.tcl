# CLOCK WIRES
# The platform estimates clock wires at the M1-M3 mix; the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] clock_tree.tcl]
