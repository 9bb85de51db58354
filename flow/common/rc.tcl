source $platform/setRC.tcl

# The platform's clock wire (51 ohm/um) is far more resistive than the M5 that
# the tree will use, which overstates insertion delay.
set_wire_rc -clock -layer M5
