source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the power-grid analysis. These carry
# power only, so the values of the extraction rules are enough.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Clock nets are routed on M5 and above, at well under the kit's mean resistance for clock
# wires, so the tree is sized for M5.
set_wire_rc -clock -layer M5
