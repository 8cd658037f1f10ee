# ------------------------------------------------------------------------------
# liberty.tcl : ASAP7 library file lists by corner
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc cell_liberty {corner} {
    global platform_dir vt_flavors
    set files {}
    foreach flavor $vt_flavors {
        set vt ${flavor}VT
        foreach {kind date suffix} {
            AO     211120 .lib.gz
            INVBUF 220122 .lib.gz
            OA     211120 .lib.gz
            SIMPLE 211120 .lib.gz
            SEQ    220123 .lib
        } {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}${suffix}
        }
    }
    return $files
}

# Macros ship one typical view, which stands in at every corner
proc macro_liberty {} {
    global platform_dir macro_cells
    set files {}
    foreach name $macro_cells {
        lappend files $platform_dir/lib/NLDM/$name.lib
    }
    return $files
}

proc cell_lef {} {
    global platform_dir vt_flavors
    set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach flavor $vt_flavors {
        lappend files $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    return $files
}

proc macro_lef {} {
    global platform_dir macro_cells
    set files {}
    foreach name $macro_cells {
        lappend files $platform_dir/lef/$name.lef
    }
    return $files
}
