# ============================================================================
# floorplan.tcl  Outline, macro rows, taps and pins
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
load_stage $build_dir/1_synth.v "" slow

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc snap_down {value grid {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid {origin 0.0}} {
    return [expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}]
}

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} { set row_site $found }
}
set site_width [um [$row_site getWidth]]
set row_height [um [$row_site getHeight]]

# ----------------------------------------------------------------------------
# Outline from the netlist's area
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $fp_utilization}]

# The die is the 1.5:1 rectangle. With a margin m on every side,
# (a h - 2m)(h - 2m) = core area gives its height h.
set m $fp_core_margin
if {[llength $fp_die_size] == 2} {
    # The fixed outline, which must lie on the row and site grid.
    lassign $fp_die_size die_width die_height
    set core_height [expr {$die_height - 2.0 * $m}]
    set core_width  [expr {$die_width - 2.0 * $m}]
    foreach {length grid} [list $core_height $row_height $core_width $site_width] {
        if {abs($length / $grid - round($length / $grid)) > 1e-6} {
            error "floorplan: fixed die $fp_die_size is off the $grid um grid"
        }
    }
} else {
    set a $fp_aspect
    set b [expr {-2.0 * $m * ($a + 1.0)}]
    set c [expr {4.0 * $m * $m - $core_target}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

    set core_height [snap_up [expr {$die_height - 2.0 * $m}] $row_height]
    set die_height  [expr {$core_height + 2.0 * $m}]
    set core_width  [snap_up [expr {$a * $die_height - 2.0 * $m}] $site_width]
    set die_width   [expr {$core_width + 2.0 * $m}]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Instances are found by master and by the wrapper's instance name.
proc find_macro {name} {
    global block macro_masters
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macro_masters} continue
        if {[string match "*${name}\[./\]*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $name"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# A pair is two macros facing their pins (west edge at R0) into a channel.
proc pair_width {pair channel} {
    lassign [macro_size [find_macro [lindex $pair 0]]] width
    return [expr {2.0 * $width + $channel}]
}

# Places a pair with its west edge at x. The west macro is mirrored so that
# its pins face east. Rows against the south edge are also flipped, so both
# rows present the same pin order to the middle band.
proc place_pair {pair channel x y edge} {
    global site_width row_height core_llx core_lly
    set west [find_macro [lindex $pair 0]]
    set east [find_macro [lindex $pair 1]]
    lassign [macro_size $west] width height
    if {$edge eq "north"} {
        set orient {MY R0}
    } else {
        set orient {R180 MX}
    }
    set y [snap_down $y $row_height $core_lly]
    set x_west [snap_down $x $site_width $core_llx]
    set x_east [snap_down [expr {$x_west + $width + $channel}] $site_width $core_llx]
    place_macro -macro_name [$west getName] -location [list $x_west $y] -orientation [lindex $orient 0]
    place_macro -macro_name [$east getName] -location [list $x_east $y] -orientation [lindex $orient 1]
}

lassign [macro_size [find_macro [lindex $fp_north_pairs 0 0]]] ring_width ring_height
lassign [macro_size [find_macro [lindex $fp_bank_pair 0]]] bank_width bank_height
set ring_pair_width [pair_width [lindex $fp_north_pairs 0] $fp_ring_channel]
set bank_pair_width [pair_width $fp_bank_pair $fp_bank_channel]
set keep_apart [expr {2.0 * $fp_macro_halo}]

# North row from the west: lane 0 pair, intake gap, lane 1 pair, and the
# argument banks flush east if their halos still fit.
set north_y [expr {$core_ury - $ring_height}]
set south_y $core_lly
set row_span [expr {2.0 * $ring_pair_width + $fp_intake_gap + $keep_apart + $bank_pair_width}]
set banks_north [expr {$row_span <= $core_urx - $core_llx}]

set lane1_x [expr {$core_llx + $ring_pair_width + $fp_intake_gap}]
set bank_x  [expr {$core_urx - $bank_pair_width - $site_width}]
place_pair [lindex $fp_north_pairs 0] $fp_ring_channel $core_llx $north_y north
place_pair [lindex $fp_north_pairs 1] $fp_ring_channel $lane1_x  $north_y north
place_pair [lindex $fp_south_pairs 0] $fp_ring_channel $core_llx $south_y south
place_pair [lindex $fp_south_pairs 1] $fp_ring_channel $lane1_x  $south_y south

if {$banks_north} {
    set bank_y [expr {$core_ury - $bank_height}]
} else {
    # Below the north row on the east edge, clear of the south row.
    set bank_y [expr {$north_y - $keep_apart - $bank_height}]
    set south_top [expr {$south_y + $ring_height + $keep_apart}]
    if {$bank_x < $lane1_x + $ring_pair_width + $keep_apart && $bank_y < $south_top} {
        error "floorplan: the argument banks fit neither the north row nor the east edge"
    }
}
place_pair $fp_bank_pair $fp_bank_channel $bank_x $bank_y north

# ----------------------------------------------------------------------------
# Keep-outs, rows and taps
# ----------------------------------------------------------------------------
# Rows are cut around every macro with its halo. Slivers narrower than a
# useful row are removed, since a tap there would serve almost nothing.
tapcell \
    -distance        $fp_tap_distance \
    -tapcell_master  $tap_cell \
    -endcap_master   $tap_cell \
    -halo_width_x    $fp_macro_halo \
    -halo_width_y    $fp_macro_halo \
    -row_min_width   $fp_narrow_strip

# The halo is also a hard placement blockage, so global placement keeps
# logic out of it as well.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($fp_macro_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each interface is spread over a span of the edge nearest its logic, at
# least as long as its pins need.
proc span {centre count low high} {
    global fp_pin_pitch
    set half [expr {max(4.0, $count * $fp_pin_pitch) / 2.0}]
    set from [expr {max($low, $centre - $half)}]
    set to   [expr {min($high, $from + 2.0 * $half)}]
    set from [expr {max($low, $to - 2.0 * $half)}]
    return [format "%.3f-%.3f" $from $to]
}

# Ports by name pattern, each taken by the first group that claims it.
set claimed {}
proc ports_like {patterns} {
    global block claimed
    set names {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[dict exists $claimed $name]} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                dict set claimed $name 1
                break
            }
        }
    }
    return $names
}

set edge_low  [expr {$core_llx + 1.0}]
set edge_high [expr {$core_urx - 1.0}]

set l2_ports [ports_like {fetch_* fill_*}]
set l2_centre [expr {$core_llx + $ring_pair_width + $fp_intake_gap / 2.0}]
set_io_pin_constraint -pin_names $l2_ports \
    -region top:[span $l2_centre [llength $l2_ports] $edge_low $edge_high]

set argw_ports [ports_like {argw_*}]
set argw_centre [expr {$bank_x + $bank_pair_width / 2.0}]
set_io_pin_constraint -pin_names $argw_ports \
    -region top:[span $argw_centre [llength $argw_ports] $edge_low $edge_high]

set disp_ports [ports_like {disp_*}]
set disp_centre [expr {($core_lly + $core_ury) / 2.0}]
set_io_pin_constraint -pin_names $disp_ports \
    -region right:[span $disp_centre [llength $disp_ports] [expr {$core_lly + 1.0}] [expr {$core_ury - 1.0}]]

set clock_ports [ports_like {core_clk reg_clk rst_core_n rst_reg_n}]
set_io_pin_constraint -pin_names $clock_ports \
    -region bottom:[span $l2_centre [llength $clock_ports] $edge_low $edge_high]

set test_ports [ports_like {reg_* tap_* tck trst_n scan_*}]
set test_centre [expr {($lane1_x + $ring_pair_width + $core_urx) / 2.0}]
set_io_pin_constraint -pin_names $test_ports \
    -region bottom:[span $test_centre [llength $test_ports] $edge_low $edge_high]

place_pins \
    -hor_layers   $fp_pin_layer_ew \
    -ver_layers   $fp_pin_layer_ns \
    -min_distance $fp_pin_pitch \
    -corner_avoidance 2.0

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# One tie cell drives every constant in the netlist. Each load gets its own
# copy beside it, as is usual for the kit.
foreach tie [list $tie_lo $tie_hi] {
    lassign $tie cell port
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    set library [get_name [get_property $lib_cell library]]
    repair_tie_fanout -separation $fp_tie_separation $library/$cell/$port
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "%-28s %10.3f x %.3f" "die (um)" $die_width $die_height]
puts $report [format "%-28s %10.3f x %.3f" "core (um)" $core_width $core_height]
puts $report [format "%-28s %10.1f" "cell area (um2)" $cell_area]
puts $report [format "%-28s %10.1f" "macro area (um2)" $macro_area]
puts $report [format "%-28s %10.1f" "utilization (%)" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %10.2f" "intake gap (um)" $fp_intake_gap]
puts $report [format "%-28s %10s" "argument banks" [expr {$banks_north ? "north row" : "east edge"}]]
puts $report [format "%-28s %10.2f" "lane 1 pair to banks (um)" [expr {$bank_x - $lane1_x - $ring_pair_width}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $report [format "%-28s %10.3f %10.3f %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
close $report

write_stage 2_floorplan
