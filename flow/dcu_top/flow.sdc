# -----------------------------------------------------------------------------
# flow.sdc : dcu_top constraints for repair after the tree
# -----------------------------------------------------------------------------

source constraints/dcu_top_func.sdc

# Shift paths from each scan flop to the next get hold repair only while
# scan_en is free. Shift and capture clock the same tree as func, so func with
# scan_en released stands in for all three modes during repair.
unset_case_analysis [get_ports scan_en]

# Repair splits nets of many loads, whose routed wires outgrow their
# estimates
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
