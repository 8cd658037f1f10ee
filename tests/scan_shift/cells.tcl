# ------------------------------------------------------------------------------
# cells.tcl : Liberty function models of the combinational cells
# ------------------------------------------------------------------------------

yosys -import

set settings $::env(DESIGN_SETTINGS)
source $settings/design.tcl
source $::env(FLOW_SCRIPTS)/liberty.tcl

# Flops and clock gates come from sequential.v, which gives them a delay
foreach lib [cell_liberty TT] {
    if {![string match *_SEQ_* [file tail $lib]]} {
        read_liberty -overwrite $lib
    }
}

write_verilog -noattr $::env(CELL_MODELS)
