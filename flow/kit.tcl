# ============================================================================
# kit.tcl  ASAP7 views and checkpoint loading for every stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD)

# ----------------------------------------------------------------------------
# View lists
# ----------------------------------------------------------------------------
proc vt_name {vt} {
    return [dict get {R RVT L LVT SL SLVT} $vt]
}

# Liberty files of the standard cells for one corner (SS, TT or FF).
proc cell_libs {corner vts} {
    global platform_dir
    set files {}
    foreach vt $vts {
        set flavour [vt_name $vt]
        foreach group {AO OA SIMPLE} {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
        }
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    return $files
}

# The SRAM views exist at the typical corner only.
proc macro_libs {} {
    global platform_dir macro_masters
    return [lmap name $macro_masters { string cat $platform_dir/lib/NLDM/$name.lib }]
}

proc kit_lefs {vts} {
    global platform_dir macro_masters
    set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach vt $vts {
        lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach name $macro_masters {
        lappend files $platform_dir/lef/$name.lef
    }
    return $files
}

# ----------------------------------------------------------------------------
# OpenROAD session
# ----------------------------------------------------------------------------
# Loads the views at the named corners (slow SS, fast FF), then the
# checkpoint and the SDC.
proc load_stage {checkpoint {sdc ""} {corners {slow fast}}} {
    global platform_dir repair_vts threads dont_use
    set_thread_count $threads

    if {[file extension $checkpoint] eq ".odb"} {
        read_db $checkpoint
    } else {
        foreach lef [kit_lefs $repair_vts] { read_lef $lef }
    }

    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        set kit_corner [dict get {slow SS fast FF} $corner]
        foreach lib [concat [cell_libs $kit_corner $repair_vts] [macro_libs]] {
            read_liberty -corner $corner $lib
        }
    }

    if {[file extension $checkpoint] ne ".odb"} {
        read_verilog $checkpoint
        link_design $::env(FLOW_TOP)
    }

    source $platform_dir/setRC.tcl
    set_dont_use $dont_use

    if {$sdc ne ""} {
        read_sdc $sdc
    }
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

proc report_to {file script} {
    global build_dir
    file mkdir $build_dir/reports
    tee -quiet -file $build_dir/reports/$file [list uplevel #0 $script]
}
