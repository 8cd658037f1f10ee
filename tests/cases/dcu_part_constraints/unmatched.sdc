# ------------------------------------------------------------------------------
# unmatched.sdc : functional constraints with a port that does not exist
# ------------------------------------------------------------------------------

source constraints/dcu_part_func.sdc

set_false_path -from [get_ports no_such_port]
