# Setup repair on the placed wires, ahead of legalization
#
# ORFS repairs timing only after the clock tree. Repairing here brings placed
# timing to what the tree and hold repair can keep, and lets vt_swap put SLVT
# only on the paths that need it.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
