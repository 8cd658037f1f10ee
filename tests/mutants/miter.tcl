# ------------------------------------------------------------------------------
# miter.tcl : sign-off mutant against its original RTL
# ------------------------------------------------------------------------------

yosys -import

set mutants $::env(MUTANTS_DIR)
set top     $::env(PROOF_TOP)
set number  $::env(PROOF_MUTANT)
set out_dir $::env(PROOF_OUT)
file mkdir $out_dir

# ==============================================================================
# Mutant of the draw
# ==============================================================================

# Numbers follow the draw, so the proof stops when the number no longer names
# the expected change
set table [open $mutants/mutants.csv]
set row ""
foreach line [split [read $table] "\n"] {
    if {[string match "$number,*" $line]} {
        set row $line
    }
}
close $table
if {[string first $::env(PROOF_CHANGE) $row] < 0} {
    error "mutant $number is not '$::env(PROOF_CHANGE)' in $mutants/mutants.csv: '$row'"
}
yosys log "proof: $row"

# Sign-off picks the mutant from a plusarg at simulation time. The proof
# fixes the choice as a constant instead.
set netlist [open $mutants/mutated.v]
set text [read $netlist]
close $netlist
set plusarg {if \(!\$value\$plusargs\("signoff_mutant=%d", chosen\)\) chosen = \d+;}
set choice  {int number = chosen\(\);}
if {[regsub $plusarg $text "chosen = $number;" text] != 1 ||
    [regsub $choice $text "localparam int number = chosen();" text] != 1} {
    error "no mutant choice found in $mutants/mutated.v"
}
set mutant_file $out_dir/mutant.v
set netlist [open $mutant_file w]
puts -nonewline $netlist $text
close $netlist

# ==============================================================================
# Original and mutant
# ==============================================================================

set cut_in  [expr {[info exists ::env(PROOF_CUT_IN)] ? $::env(PROOF_CUT_IN) : ""}]
set cut_out [expr {[info exists ::env(PROOF_CUT_OUT)] ? $::env(PROOF_CUT_OUT) : ""}]

if {$cut_in eq ""} {
    read_json $mutants/rtl.json
    setattr -mod -unset top $top
    yosys rename $top original
} else {
    # The original passes the same writer as the mutated netlist, so that
    # both read back cell for cell alike
    read_json $mutants/rtl.json
    pmuxtree
    bwmuxmap
    write_verilog -noattr $out_dir/original.v
    design -reset
    read_verilog -sv $out_dir/original.v
    yosys rename $top original
}

read_verilog -sv $mutant_file
yosys rename $top mutant

# The SRAMs are cut out at their masked pins
read_verilog -sv tests/mutants/sram_pins.v
foreach model $::env(PROOF_MODELS) {
    read_verilog -sv $model
}
hierarchy -check
yosys proc

# ==============================================================================
# Region
# ==============================================================================

# Both copies are cut at the same nets. Cut inputs become free inputs that
# both copies share, and every net that leaves the region is compared.
if {$cut_in ne ""} {
    write_json $out_dir/copies.json
    set summary [exec python3 tests/mutants/region.py $out_dir/copies.json $mutant_file $number \
                     $cut_in $cut_out $out_dir/region.json]
    foreach line [split $summary "\n"] {
        yosys log "proof: $line"
    }
    design -reset
    read_json $out_dir/region.json
    foreach model $::env(PROOF_MODELS) {
        read_verilog -sv $model
    }
    hierarchy -check
    yosys proc
}

flatten original mutant
expose -evert original/t:sram_pins mutant/t:sram_pins

# Pins held low in both copies, for a mutant that is claimed equivalent in
# one mode only
foreach port $::env(PROOF_HOLD_LOW) {
    foreach module {original mutant} {
        delete -port $module/$port
        yosys cd $module
        connect -set $port 1'b0
        yosys cd ..
    }
}

# ==============================================================================
# Miter
# ==============================================================================

miter -equiv -flatten -make_assert original mutant miter
hierarchy -top miter
memory_map
select -assert-none {t:$mem*} {t:$mem_v2}

# Both copies start from zeros, and an undriven read of an unused table entry
# reads zero in both, as in sign-off's own prover
setundef -undriven -zero
setundef -zero -init
opt_expr
opt_merge
opt_clean

# Behind a clock gate, every clock becomes an input that may rise in any step
if {$::env(PROOF_MODELS) ne ""} {
    clk2fflogic
    setundef -zero -init
}

async2sync
dffunmap
techmap
setundef -zero
aigmap
opt_clean
tee -q -o $out_dir/miter_stat.txt stat

write_aiger -zinit -map $out_dir/miter.map $out_dir/miter.aig

# A flop without a start value would enter as one more input
set stat [open $out_dir/miter_stat.txt]
regexp {(\d+) port bits} [read $stat] -> port_bits
close $stat
set aiger [open $out_dir/miter.aig]
set header [split [gets $aiger]]
close $aiger
if {[lindex $header 2] != $port_bits - 1} {
    error "the miter has [expr {$port_bits - 1}] input bits, the AIGER [lindex $header 2]"
}
yosys log "proof: miter of [lindex $header 2] inputs and [lindex $header 3] flops"
