# Before global routing: the hold repair keeps its delay cells
source $::env(CDEC_ROOT)/flow/delay_cells.tcl
