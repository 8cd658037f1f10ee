# ------------------------------------------------------------------------------
# synth.tcl : Yosys synthesis at the slow corner
# ------------------------------------------------------------------------------

yosys -import

set settings $::env(DESIGN_SETTINGS)
source $settings/design.tcl
source $settings/synth.tcl
source [file dirname [info script]]/liberty.tcl

set out_dir $::env(STAGE_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

set cell_libs [cell_liberty $slow_corner]

set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

# ==============================================================================
# Read
# ==============================================================================

# Macros and hardened blocks enter as Liberty black boxes, so read_slang takes
# their instances as they are
foreach lib [concat [macro_liberty] $::env(BLACKBOX_LIBERTY)] {
    read_liberty -lib $lib
}
foreach lib $cell_libs {
    read_liberty -lib -overwrite $lib
}

read_slang -D SYNTHESIS --ignore-assertions --top $top_module {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top_module

# ==============================================================================
# Generic synthesis
# ==============================================================================

synth -flatten -nofsm -nordff -top $top_module -run :fine
synth -top $top_module -run fine: -noabc
chformal -remove
delete t:\$print
opt -purge

# Keep register names so equivalence and scan can find them. -nofsm and
# -nordff above serve the same end.
splitnets
yosys rename -wire t:*DFF*

# ==============================================================================
# Clock gates and flops
# ==============================================================================

clockgate -pos $clock_gate_cell $clock_gate_pins -tie_lo $clock_gate_tie \
    -min_net_size $clock_gate_min

set seq_lib [lsearch -inline -glob $cell_libs *SEQ_[lindex $vt_flavors 0]VT*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# ==============================================================================
# Logic mapping
# ==============================================================================

setundef -zero

set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell $abc_driver_cell"
puts $constr "set_load $abc_load_ff"
close $constr

set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps -script [file dirname [info script]]/$abc_script \
    {*}$liberty_args {*}$dont_use_args -constr $constr_file

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# ==============================================================================
# Reports and netlist
# ==============================================================================

tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
