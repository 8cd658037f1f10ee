# ------------------------------------------------------------------------------
# clock_only.sdc : the partition clock with no port delays
# ------------------------------------------------------------------------------

set_units -time ps -capacitance fF

create_clock -name core_clk -period 1000 [get_ports clk]
