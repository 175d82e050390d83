# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] backend_common.tcl]

# Three passes: hold under the shift constraints, whose one tester source
# times the crossings and the reset pins, then hold under bist, whose port
# budgets count from a mean arrival of its own, then the flow's own SDC for
# setup and the mission hold paths. Each pass first swaps threshold flavors,
# which keeps every wire, and routes again only what the swaps leave.
set pass    $::env(FLOW_ECO_PASS)
set input   $::env(FLOW_ECO_INPUT)
set output  $::env(FLOW_ECO_OUTPUT)
set hold_only [expr {$pass in {shift bist}}]
set earlier [expr {[info exists ::env(FLOW_ECO_EARLIER)] ? $::env(FLOW_ECO_EARLIER) : $input}]
set reroute [expr {[info exists ::env(FLOW_ECO_REROUTE)] ? $::env(FLOW_ECO_REROUTE) : 1}]
load_stage $build_dir/$input.odb

set block [ord::get_db_block]
set spef $build_dir/$output.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Cell swaps through odb leave the timer's required times stale until they
# are found again, so every slack read here follows find_requireds.
proc timing_met {pass} {
    sta::find_requireds
    set hold [expr {[sta::worst_slack -min -corner slow] >= 0.0
                    && [sta::worst_slack -min -corner fast] >= 0.0}]
    if {$pass in {shift bist}} { return $hold }
    return [expr {$hold && [sta::worst_slack -max -corner slow] >= 0.0
                  && [electrical_misses] == 0}]
}

# Pins over the slew or capacitance limit, at any corner.
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc timing_line {pass} {
    sta::find_requireds
    set line [format "hold %.1f ps slow, %.1f ps fast" \
        [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
    if {$pass ni {shift bist}} {
        append line [format ", setup %.1f ps, %d electrical" \
            [sta::worst_slack -max -corner slow] [electrical_misses]]
    }
    return $line
}

# Master of every instance, and the pins of every signal net.
proc layout_state {} {
    global block
    set instances [dict create]
    foreach inst [$block getInsts] {
        dict set instances [$inst getName] [[$inst getMaster] getName]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $instances $nets]
}

# ----------------------------------------------------------------------------
# Flavor twins
# ----------------------------------------------------------------------------
# The kit names a cell's flavor in the last field of the master's name.
set flavor_speed {SL L R}

proc split_flavor {name} {
    if {[regexp {^(.+_ASAP7_75t)_(SL|L|R)$} $name -> base flavor]} {
        return [list $base $flavor]
    }
    return {}
}

proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
                lappend boxes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$mterm getName] [$mterm getIoType] [lsort $boxes]]
    }
    return [lsort -index 0 $shapes]
}

# A master and its other flavor are twins when width, height and every
# pin shape agree. A swap between twins needs no placement and no routing.
proc flavor_twins {} {
    set groups [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set parts [split_flavor [$master getName]]
            if {$parts ne ""} { dict set groups {*}$parts $master }
        }
    }
    set twins [dict create]
    set refused {}
    dict for {base members} $groups {
        dict for {flavor master} $members {
            set outline [list [$master getWidth] [$master getHeight] [pin_shapes $master]]
            dict for {other twin} $members {
                if {$other eq $flavor} continue
                if {[list [$twin getWidth] [$twin getHeight] [pin_shapes $twin]] eq $outline} {
                    dict set twins [$master getName] $other [$twin getName]
                } else {
                    lappend refused [$master getName]/[$twin getName]
                }
            }
        }
    }
    return [list $twins $refused]
}

proc flavor_library {vt} {
    return asap7sc7p5t_28_${vt}_1x_220121a
}

# Views of further flavors, and the twins among all that are loaded.
proc load_flavors {vts} {
    global platform_dir loaded_flavors twins
    set added 0
    foreach vt $vts {
        if {$vt in $loaded_flavors} continue
        incr added
        if {[[ord::get_db] findLib [flavor_library $vt]] eq "NULL"} {
            read_lef -library $platform_dir/lef/[flavor_library $vt].lef
        }
        foreach corner {slow fast} {
            foreach lib [cell_libs [dict get {slow SS fast FF} $corner] [list $vt]] {
                read_liberty -corner $corner $lib
            }
        }
        lappend loaded_flavors $vt
    }
    if {!$added && [info exists twins]} return
    lassign [flavor_twins] twins refused
    if {[llength $refused]} {
        puts "eco: [llength $refused] flavor pairs differ in outline or pins and are never swapped:"
        puts "  [join $refused "\n  "]"
    }
}

# Nearest twin in the given direction (-1 faster, +1 slower) among the
# allowed flavors.
proc flavor_step {master direction allowed} {
    global twins flavor_speed
    if {![dict exists $twins $master]} { return "" }
    set flavor [lindex [split_flavor $master] 1]
    set index [lsearch $flavor_speed $flavor]
    for {set i [expr {$index + $direction}]} {$i >= 0 && $i < [llength $flavor_speed]} {incr i $direction} {
        set next [lindex $flavor_speed $i]
        if {$next in $allowed && [dict exists $twins $master $next]} {
            return [dict get $twins $master $next]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Swap loop
# ----------------------------------------------------------------------------
# Each failing endpoint's worst path, as its cells with their stage delays.
# Path ends die at the next timing update, so they are read out at once.
proc failing_paths {delay floor count} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $floor \
                          -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set stages {}
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                set stage_delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
                set cell [$pin instance]
                lappend stages [list [sta::sta_to_db_inst $cell] $cell $stage_delay]
            }
            set previous $arrival
        }
        lappend found $stages
    }
    return $found
}

# Worst slack of the paths through any pin of a cell. A register's own
# checks at its data pins count, since a swap changes its setup and hold.
proc cell_slack {cell guard} {
    set slack INF
    foreach pin [get_pins -of_objects $cell] {
        set slack [expr {min($slack, [get_property $pin $guard])}]
    }
    return $slack
}

# Each round swaps, on every failing path, the slowest cell not yet tried
# by one flavor step, then takes back each swap that brought the other
# check's slack at that cell below its margin.
proc swap_flavors {delay direction allowed floor guard_floor} {
    global eco_swap_rounds eco_swap_endpoints eco_slvt_limit tried swaps slvt_cells standard_cells
    set guard [expr {$delay eq "max" ? "slack_min" : "slack_max"}]
    for {set round 1} {$round <= $eco_swap_rounds} {incr round} {
        set paths [failing_paths $delay $floor $eco_swap_endpoints]
        if {![llength $paths]} break

        set picks [dict create]
        foreach stages $paths {
            foreach stage [lsort -real -decreasing -index 2 $stages] {
                lassign $stage inst cell
                set name [$inst getName]
                if {[dict exists $tried $name] || [dict exists $picks $name] || [$inst isDoNotTouch]} continue
                set master [[$inst getMaster] getName]
                set twin [flavor_step $master $direction $allowed]
                if {$twin eq ""} continue
                if {[string match *_SL $twin]
                    && 100.0 * ($slvt_cells + 1) / $standard_cells > $eco_slvt_limit} continue
                dict set picks $name [list $inst $cell $master $twin [cell_slack $cell $guard]]
                break
            }
        }
        if {![dict size $picks]} break

        dict for {name pick} $picks {
            lassign $pick inst cell master twin
            dict set tried $name 1
            $inst swapMaster [[ord::get_db] findMaster $twin]
        }
        sta::find_requireds
        set kept 0
        dict for {name pick} $picks {
            lassign $pick inst cell master twin before
            if {[cell_slack $cell $guard] < min($before, $guard_floor)} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                continue
            }
            incr kept
            if {![dict exists $swaps $name]} { dict set swaps $name $master }
            incr slvt_cells [expr {[string match *_SL $twin] - [string match *_SL $master]}]
        }
        sta::find_requireds
        puts [format "eco: %s swaps, round %d, %d endpoints, %d swapped, %d taken back, worst %.1f ps" \
            $delay $round [llength $paths] $kept [expr {[dict size $picks] - $kept}] [sta::worst_slack -$delay]]
    }
}

# A hold miss whose data path has no slower twin left can still be mended
# at its launch: a clock buffer that drives the launching register's clock
# pin alone goes one flavor slower, which delays that register's launches
# and its captures, and nothing else. Run 12 ended at -6.0 ps at FF on the
# scan path from u_ring_q7.bist_active_reg to u_ring_q6.bist_active_reg,
# whose only cell is the launching register; its own clock buffer from L
# to R gave +9.3 ps on that path. Only real misses (below 0) take this
# step. A swap is taken back when the failing endpoint doesn't gain, when
# the register's launches lose setup below the setup margin (or below what
# they had), or when its captures lose hold below the hold margin (or below
# what they had).
proc pins_slack {cell direction property} {
    set slack INF
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne $direction} continue
        if {[[sta::sta_to_db_pin $pin] getSigType] eq "CLOCK"} continue
        set slack [expr {min($slack, [get_property $pin $property])}]
    }
    return $slack
}

proc swap_launch_clocks {allowed setup_floor hold_floor} {
    global tried swaps block
    sta::find_requireds
    # Path ends die at the next timing update, so their pins are read first.
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 \
                          -endpoint_path_count 1 -sort_by_slack] {
        lappend misses [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
    }
    set count 0
    foreach miss $misses {
        lassign $miss start end
        if {[$start is_top_level_port]} continue
        # The path starts at the register's output; its clock pin is the
        # one that the cell's LEF marks USE CLOCK.
        set register [$start instance]
        set net NULL
        foreach iterm [[sta::sta_to_db_inst $register] getITerms] {
            if {[$iterm getSigType] eq "CLOCK" && [$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]]} continue
        set name [$driver getName]
        if {[dict exists $tried $name]} continue
        set end_before [get_property $end slack_min]
        if {$end_before >= 0.0} continue
        dict set tried $name 1
        set master [[$driver getMaster] getName]
        set twin [flavor_step $master 1 $allowed]
        if {$twin eq ""} continue
        set launch_before [pins_slack $register output slack_max]
        set capture_before [pins_slack $register input slack_min]
        $driver swapMaster [[ord::get_db] findMaster $twin]
        sta::find_requireds
        set end_after [get_property $end slack_min]
        set launch_after [pins_slack $register output slack_max]
        set capture_after [pins_slack $register input slack_min]
        set kept [expr {$end_after > $end_before
                        && $launch_after >= min($launch_before, $setup_floor)
                        && $capture_after >= min($capture_before, $hold_floor)}]
        puts [format "eco: launch clock %s (%s to %s) of %s: hold at %s %.1f to %.1f ps, launch setup %.1f to %.1f ps, capture hold %.1f to %.1f ps, %s" \
            $name $master $twin [get_full_name $register] [get_full_name $end] $end_before $end_after \
            $launch_before $launch_after $capture_before $capture_after [expr {$kept ? "kept" : "taken back"}]]
        if {!$kept} {
            $driver swapMaster [[ord::get_db] findMaster $master]
            sta::find_requireds
            continue
        }
        if {![dict exists $swaps $name]} { dict set swaps $name $master }
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# Timing on the final stage's parasitics
# ----------------------------------------------------------------------------
# Extraction in this session would drop the router's patches from the
# database that is written below, so the input's SPEF is read instead.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$input.spef
}
if {$hold_only} {
    set ::clock_tree_built 1
    read_sdc constraints/barrow_cp_$pass.sdc
} else {
    read_built_sdc
}
report_to ${output}_before.txt {
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -min -digits 1
}

set swaps [dict create]
set missed 0
file delete $build_dir/reports/${output}_unchanged $build_dir/reports/${output}_swaps.txt
if {[timing_met $pass]} {
    puts "eco: $pass pass finds nothing to repair"
} else {
    puts "eco: $pass pass before swaps: [timing_line $pass]"
    set swap_start [clock seconds]

    # Flavor views, for the flavors that the database holds already
    set loaded_flavors $repair_vts
    set present {}
    foreach vt $eco_flavors {
        if {[[ord::get_db] findLib [flavor_library $vt]] ne "NULL"} { lappend present $vt }
    }
    load_flavors $present
    set figures [cell_figures]
    set standard_cells [dict get $figures cells]
    set slvt_cells [dict get $figures slvt]

    # The earlier passes' swaps are kept out of this pass, whose constraints
    # can't see the hold paths that they mended.
    set tried [dict create]
    foreach name $earlier {
        set earlier_swaps $build_dir/reports/${name}_swaps.txt
        if {![file exists $earlier_swaps]} continue
        set handle [open $earlier_swaps]
        foreach line [split [read $handle] "\n"] {
            if {[llength $line] == 3} { dict set tried [lindex $line 0] 1 }
        }
        close $handle
    }

    # Setup goes one flavor faster at a time, to LVT first and to SLVT only
    # for the misses that LVT leaves. Hold goes slower, where setup allows.
    set excluded $tried
    if {!$hold_only} {
        set base_index [lsearch $eco_flavors $base_vt]
        for {set index [expr {$base_index - 1}]} {$index >= 0} {incr index -1} {
            sta::find_requireds
            if {[sta::worst_slack -max -corner slow] >= $eco_setup_margin} break
            set tried $excluded
            load_flavors [lrange $eco_flavors $index end]
            swap_flavors max -1 [lrange $eco_flavors $index end] $eco_setup_margin $eco_hold_margin
        }
    }
    set tried $excluded
    load_flavors [lrange $eco_flavors [lsearch $eco_flavors $base_vt] end]
    swap_flavors min 1 $eco_flavors $eco_hold_margin $eco_setup_margin
    if {[sta::worst_slack -min] < 0.0} {
        puts "eco: [swap_launch_clocks $eco_flavors $eco_setup_margin $eco_hold_margin] launch clock buffers swapped"
    }

    # Swapped masters, for the record and the next pass. A cell that went
    # faster for setup and back for hold is left out.
    set handle [open $build_dir/reports/${output}_swaps.txt w]
    dict for {name master} $swaps {
        set current [[[$block findInst $name] getMaster] getName]
        if {$current eq $master} {
            dict unset swaps $name
        } else {
            puts $handle [list $name $master $current]
        }
    }
    close $handle
    puts "eco: [dict size $swaps] cells swapped in [expr {[clock seconds] - $swap_start}] s, [timing_line $pass]"
    set missed [expr {![timing_met $pass]}]
}

# ----------------------------------------------------------------------------
# Detailed route of handed-over nets
# ----------------------------------------------------------------------------
# Nets lose their wires and keep their guides, and the router connects them
# again. The router still visits every window of the die and works on the
# nets there, handed over or not, so a route takes about as long as the
# first iterations of the route stage.
set routed 0
set routed_nets [dict create]
set route_attempts 0
set violations -1

proc unroute {nets} {
    global routed_nets
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set routed_nets [$net getName] 1
    }
}

proc cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
    return $nets
}

proc net_names {nets} {
    return [join [lmap net $nets { $net getName }] " "]
}

# The router can stop with DRT-1231 on a pin of a net that it reworks in a
# window without having been handed it. It words the error two ways: "No
# access point for CELL/PIN." in pin access and "Pin CELL/PIN does not have
# access point" in an iteration (run 12). The nets of that cell then lose
# their wires too, and the route runs again, eco_route_attempts times at
# most. Any other stop ends the pass.
proc route_nets {label} {
    global block build_dir output drt_end_iteration eco_route_attempts route_attempts
    for {set attempt 1} {1} {incr attempt} {
        incr route_attempts
        set start [clock seconds]
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc $build_dir/reports/${output}_drc.rpt \
                -droute_end_iter $drt_end_iteration \
                -verbose 1
        } message]
        set route_log [utl::teeStringEnd]
        set minutes [expr {([clock seconds] - $start) / 60.0}]
        if {!$failed} {
            puts [format "eco: %s route, attempt %d, finished in %.1f min with %d markers" \
                $label $attempt $minutes [drt::detailed_route_num_drvs]]
            return
        }
        set pins [regexp -all -inline {(?:No access point for|Pin) (\S+)/[^/\s]+(?:\.\s| does not have access point)} "$route_log\n"]
        if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= $eco_route_attempts} {
            error [format "eco: %s route stopped in attempt %d after %.1f min: %s" $label $attempt $minutes $message]
        }
        foreach {match name} $pins {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
            if {$inst eq "NULL"} { error "eco: DRT-1231 names $name, which is no instance" }
            set nets [cell_nets $inst]
            unroute $nets
            puts [format "eco: %s route, attempt %d, stopped after %.1f min with DRT-1231 on %s, routed again: %s" \
                $label $attempt $minutes $name [net_names $nets]]
        }
    }
}

# Markers and the signal nets that they name, from a router report.
proc marker_nets {report} {
    global block
    if {![file exists $report]} { error "eco: marker report $report is missing" }
    set markers 0
    set nets [dict create]
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type:*" $line]} { incr markers }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
        }
    }
    close $handle
    return [list $markers [dict values $nets]]
}

# A marker that the router leaves is mended by the router: its nets lose
# their wires and are routed again, up to eco_mend_rounds times.
proc mend_markers {} {
    global build_dir output eco_mend_rounds
    for {set round 1} {$round <= $eco_mend_rounds && [drt::detailed_route_num_drvs] > 0} {incr round} {
        lassign [marker_nets $build_dir/reports/${output}_drc.rpt] markers nets
        if {![llength $nets]} {
            puts "eco: $markers markers name no signal net and stay"
            return
        }
        unroute $nets
        puts "eco: mend round $round, $markers markers, routed again: [net_names $nets]"
        route_nets "mend $round"
    }
}

# ----------------------------------------------------------------------------
# Insertion, resizing and a new route
# ----------------------------------------------------------------------------
# Only for what the swaps left. FLOW_ECO_REROUTE=0 stops before it, for
# trials.
if {$missed && !$reroute} {
    puts "eco: $pass pass still misses after the swaps, and rerouting is off: [timing_line $pass]"
} elseif {$missed} {
    set routed 1
    # Repair keeps to the flow's own flavors, as before the swaps.
    foreach vt $loaded_flavors {
        if {$vt ni $repair_vts} { set_dont_use [get_lib_cells */*_$vt] }
    }
    lassign [layout_state] instances_before nets_before

    remove_fillers
    global_route -start_incremental
    if {!$hold_only && [electrical_misses] > 0} {
        puts "eco: [electrical_misses] pins over the slew or capacitance limit"
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    }
    if {!$hold_only} {
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_repair_tns -verbose
    }
    repair_hold $eco_hold_margin

    # Cells that repair left alone are locked through legalization, so only
    # new and resized cells move. Cells that were locked before stay so.
    set changed {}
    set unlock {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set kept [expr {[dict exists $instances_before $name]
                        && [dict get $instances_before $name] eq [[$inst getMaster] getName]}]
        if {$kept && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unlock $inst
        } elseif {!$kept} {
            lappend changed $inst
        }
    }
    set_placement_padding -global -left $place_pad_left -right $place_pad_right
    detailed_placement
    foreach inst $unlock {
        $inst setPlacementStatus PLACED
    }

    # Nets on new or resized cells, nets whose pins changed, and the nets of
    # the cells beside a new one, whose pins the new cell can crowd.
    set rewire [dict create]
    foreach inst $changed {
        foreach net [cell_nets $inst] { dict set rewire [$net getName] $net }
    }
    set reach [ord::microns_to_dbu $eco_neighbour_um]
    set boxes {}
    foreach inst $changed {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set neighbours 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
            foreach net [cell_nets $inst] { dict set rewire [$net getName] $net }
            incr neighbours
            break
        }
    }
    puts "eco: $neighbours cells beside the new or resized ones"

    set nets_after [lindex [layout_state] 1]
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set rewire $name [$block findNet $name]
        }
    }
    unroute [dict values $rewire]
    puts "eco: [llength $changed] new or resized cells, [dict size $rewire] nets routed again"

    global_route -end_incremental -congestion_report_file $build_dir/reports/${output}_congestion.rpt
    route_nets $pass
    mend_markers
    set violations [drt::detailed_route_num_drvs]
    filler_placement $final_fillers
    global_connect
}

# ----------------------------------------------------------------------------
# Markers left in the input
# ----------------------------------------------------------------------------
# The last pass mends the markers that the input still holds when no pass
# of this stage routed: those of the route stage, or of the latest earlier
# pass that routed.
if {$pass eq "flow" && !$routed} {
    set report $build_dir/reports/route_drc.rpt
    foreach name $earlier {
        set summary_file $build_dir/reports/${name}_summary.txt
        if {![file exists $summary_file]} continue
        set handle [open $summary_file]
        if {[regexp {routed again\s+yes} [read $handle]]} { set report $build_dir/reports/${name}_drc.rpt }
        close $handle
    }
    lassign [marker_nets $report] violations nets
    puts "eco: $violations markers in the input ([file tail $report])"
    if {[llength $nets] && $reroute} {
        set routed 1
        remove_fillers
        unroute $nets
        puts "eco: input markers, routed again: [net_names $nets]"
            route_nets $pass
        mend_markers
            set violations [drt::detailed_route_num_drvs]
        filler_placement $final_fillers
        global_connect
    }
}

# ----------------------------------------------------------------------------
# ECO database, DEF and netlist
# ----------------------------------------------------------------------------
# A pass that changed nothing leaves a marker, which lets make copy the
# input's GDS instead of streaming it again.
if {![dict size $swaps] && !$routed} {
    puts "eco: $pass pass leaves $input unchanged"
    set marker [open $build_dir/reports/${output}_unchanged w]
    puts $marker $input
    close $marker
}
check_placement -verbose
if {![design_is_routed]} {
    error "eco: some nets are not routed"
}

write_stage $output
write_def $build_dir/$output.def
write_verilog -remove_cells [physical_only_masters] $build_dir/$output.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# A swap keeps every wire, so without a new route the input's parasitics
# still hold and are handed on as they are.
if {$routed} {
    read_extracted $spef
} else {
    file copy -force $build_dir/$input.spef $spef
}
write_summary $output
write_timing_reports $output
set summary [open $build_dir/reports/${output}_summary.txt a]
puts $summary [format "%-30s %12d" "flavor swaps" [dict size $swaps]]
puts $summary [format "%-30s %12s" "routed again" [expr {$routed ? "yes" : "no"}]]
if {$routed} {
    puts $summary [format "%-30s %12d" "nets routed again" [dict size $routed_nets]]
    puts $summary [format "%-30s %12d" "route attempts" $route_attempts]
}
if {$violations >= 0} {
    puts $summary [format "%-30s %12d" "router violations" $violations]
}
close $summary
