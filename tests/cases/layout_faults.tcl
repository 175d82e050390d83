# ============================================================================
# layout_faults.tcl  Faulty copies of the routed database
# ============================================================================
# LAYOUT_CASE names the fault. The copy of LAYOUT_DB and the text that the
# check must report are written to LAYOUT_CASE_OUT with the endings .odb
# and .expect.

source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $::env(LAYOUT_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set case  $::env(LAYOUT_CASE)
set out   $::env(LAYOUT_CASE_OUT)

proc expect {text} {
    global out
    set file [open $out.expect w]
    puts $file $text
    close $file
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc signal_pins {inst io} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq $io} { lappend pins $iterm }
    }
    return $pins
}

proc is_standard {master} {
    return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

proc is_hold {inst} {
    return [expr {[regexp {^hold[0-9]} [$inst getName]] || [regexp {^HB[0-9]} [[$inst getMaster] getName]]}]
}

proc find_macro {name} {
    global block
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${name}\[./\]*" [$inst getName]]} { return $inst }
    }
    error "layout case: no macro $name"
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
switch $case {
    chains_hold_link {
        # A buffer between two scan flops loses its input, a hold buffer
        # where the chains have one
        set found ""
        foreach inst [$block getInsts] {
            set si [$inst findITerm SI]
            if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
            set driver ""
            foreach iterm [[$si getNet] getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || [llength [signal_pins $driver OUTPUT]] != 1} continue
            set inputs [signal_pins $driver INPUT]
            if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} continue
            foreach source [[[lindex $inputs 0] getNet] getITerms] {
                if {[$source getIoType] eq "OUTPUT" && [[$source getMTerm] getName] eq "QN"
                    && [[$source getInst] findITerm SI] ne "NULL"} {
                    if {$found eq "" || [is_hold $driver]} {
                        set found [list $driver [lindex $inputs 0] [$source getInst]]
                    }
                }
            }
            if {$found ne "" && [is_hold [lindex $found 0]]} break
        }
        if {$found eq ""} {
            error "layout case: no buffer between two scan flops"
        }
        lassign $found buffer pin before
        puts "layout case: input of [$buffer getName] ([[$buffer getMaster] getName]) disconnected"
        $pin disconnect
        expect "forks or breaks after [plain [$before getName]]: 0 scan loads"
    }
    cells_slvt {
        # Two standard cells in five become their SLVT twins
        read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
        set index 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![is_standard $master] || [incr index] % 5 >= 2} continue
            set twin [$db findMaster [regsub {_(R|L)$} [$master getName] _SL]]
            if {$twin ne "NULL"} { $inst swapMaster $twin }
        }
        expect "SLVT share"
    }
    cells_hold {
        # Unconnected delay cells with ordinary names bring the hold-buffer
        # area to 10% of the standard-cell area
        set area 0.0
        set hold 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![is_standard $master]} continue
            set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            set area [expr {$area + $size}]
            if {[is_hold $inst]} { set hold [expr {$hold + $size}] }
        }
        set delay [$db findMaster HB4xp67_ASAP7_75t_R]
        set size [expr {double([$delay getWidth]) * [$delay getHeight] / $dbu / $dbu}]
        set count [expr {int(ceil((0.10 * $area - $hold) / ($size * 0.90)))}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $delay layout_case_delay$index
        }
        expect "hold-buffer area"
    }
    outline_pin_side {
        # The first dispatch port moves to the middle of the north edge
        set die [$block getDieArea]
        set term ""
        foreach bterm [$block getBTerms] {
            if {[string match disp_* [$bterm getName]]} {
                set term $bterm
                break
            }
        }
        set x [expr {([$die xMin] + [$die xMax]) / 2}]
        set half [expr {round(0.012 * $dbu)}]
        set layer [[$db getTech] findLayer M5]
        foreach bpin [$term getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $term]
        odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {[$die yMax] - 2 * $half}] \
            [expr {$x + $half}] [$die yMax]
        $bpin setPlacementStatus FIRM
        expect "[$term getName] on the north edge, expected east"
    }
    outline_macro_orient {
        # The west ring of the south-west pair stands at R0 instead of R180
        set inst [find_macro [lindex $fp_south_pairs 0 0]]
        set box [$inst getBBox]
        set corner [list [$box xMin] [$box yMin]]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation {*}$corner
        $inst setPlacementStatus FIRM
        expect "expected S and FS"
    }
    clock_weak_gate {
        # The buffer that drives the widest clock-gate CLK net (half
        # perimeter of its pins) becomes the weakest buffer of its family.
        # The copy takes the routed SPEF by a link, since no wire changes.
        set found ""
        set widest -1
        foreach inst [$block getInsts] {
            if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm CLK] getNet]
            if {$net eq "NULL"} continue
            set driver ""
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
                lassign [$iterm getAvgXY] placed x y
                lappend xs $x
                lappend ys $y
            }
            if {$driver eq "" || ![regexp {^BUFx} [[$driver getMaster] getName]]} continue
            set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$width > $widest} {
                set widest $width
                set found [list $inst $driver]
            }
        }
        if {$found eq ""} {
            error "layout case: no clock gate driven by a buffer"
        }
        lassign $found gate driver
        set vt [regsub {^.*_} [[$driver getMaster] getName] {}]
        set weakest ""
        set strength ""
        foreach lib [$db getLibs] {
            foreach master [$lib getMasters] {
                if {![regexp "^BUFx(\[0-9\]+)f?_ASAP7_75t_${vt}\$" [$master getName] -> drive]} continue
                if {$strength eq "" || $drive < $strength} {
                    set strength $drive
                    set weakest $master
                }
            }
        }
        puts "layout case: [plain [$driver getName]] ([[$driver getMaster] getName]) becomes [$weakest getName],\
            driving [plain [$gate getName]]/CLK"
        $driver swapMaster $weakest
        file delete $out.spef
        file link -symbolic $out.spef [file normalize [file rootname $::env(LAYOUT_DB)].spef]
        expect "OVER  [plain [$gate getName]]/CLK"
    }
    default {
        error "layout case: unknown case $case"
    }
}

write_db $out.odb
