# floorplan: the outline and the line regions follow this netlist at the
# starting utilization, and the pins keep dtu_tx's sides and order
unset frozen_core frozen_line_width frozen_pins
set scaled_pins {release_pins.tcl 3089.76 2215.08}
