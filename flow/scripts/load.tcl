# ------------------------------------------------------------------------------
# load.tcl : settings, LEF and Liberty for an OpenROAD stage
# ------------------------------------------------------------------------------

set settings $::env(DESIGN_SETTINGS)
source $settings/design.tcl
foreach stage $stage_settings {
    source $settings/$stage.tcl
}
source [file dirname [info script]]/liberty.tcl

source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $slow_corner}]

foreach lef [concat [cell_lef] [macro_lef]] {
    read_lef $lef
}

# Repair after the tree loads the slow and fast corners together, every
# other stage one corner
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach name $::env(CORNERS) {
        foreach lib [concat [cell_liberty $name] [macro_liberty]] {
            read_liberty -corner $name $lib
        }
    }
} else {
    foreach lib [concat [cell_liberty $corner] [macro_liberty]] {
        read_liberty $lib
    }
}

set dont_use_list {}
foreach pattern $dont_use_cells {
    lappend dont_use_list {*}[get_lib_cells $pattern]
}
