# Before global routing

# Hold repair keeps its delay cells.
source $::env(CDEC_ROOT)/flow/delay_cells.tcl
source $::env(CDEC_ROOT)/flow/delay_padding.tcl

# M2 carries the cells' pin access, and with the platform's flat 0.25 the
# first detailed pass left 12,900 markers on it and the second pass ran at an
# hour. Global routing plans fewer wires on M2 and M3, so that the router
# has room next to the pins. At 0.6 and 0.45 five edges overflowed.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
