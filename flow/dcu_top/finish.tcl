# -----------------------------------------------------------------------------
# finish.tcl : dcu_top fill, final database, DEF and netlist
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl

# TOP_FINISH_IN names the database to finish: the ECO's (5_3_eco) or the route's (5_route)
set finish_in [expr {[info exists ::env(TOP_FINISH_IN)] ? $::env(TOP_FINISH_IN) : "5_3_eco"}]
read_db $::env(TOP_RESULTS)/$finish_in.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

set fill_cells {}
foreach flavor $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_db $::env(TOP_RESULTS)/final.odb
write_def $::env(TOP_RESULTS)/final.def
write_verilog -remove_cells [concat $fill_cells [list $::env(TOP_TAP_CELL)]] $::env(TOP_RESULTS)/final.v
