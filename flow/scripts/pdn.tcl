# ------------------------------------------------------------------------------
# pdn.tcl : rails, straps and SRAM supply connection
# ------------------------------------------------------------------------------

set stage_settings {floorplan pdn}
source [file dirname [info script]]/load.tcl

set out_dir $::env(STAGE_OUT)

read_db $out_dir/floorplan.odb

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width_um -pitch $rail_pitch_um -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -pitch $rail_pitch_um -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width_um -spacing $m5_spacing_um -pitch $m5_pitch_um -offset $m5_offset_um
add_pdn_stripe -grid core -layer M6 -width $m6_width_um -spacing $m6_spacing_um -pitch $m6_pitch_um -offset $m6_offset_um
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ==============================================================================
# SRAM supply
# ==============================================================================

# The SRAM supply pins are M4 bars across the macro, reached by the core M5
# straps that pass over it
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $out_dir/reports/pdn_$net.rpt
}

write_db $out_dir/pdn.odb
