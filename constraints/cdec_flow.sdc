# Soure-CDEC constraints for place and route (ps, fF)

source constraints/cdec_func.sdc

# The flow times scan_en as an ordinary input, so that shift paths get hold
# repair. With the enable held at 1 the timer passes no edge through the clock
# gates and would leave the gated registers' scan links unrepaired.
unset_case_analysis [get_ports scan_en]
