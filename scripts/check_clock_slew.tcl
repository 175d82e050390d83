# ============================================================================
# check_clock_slew.tcl  Clock-pin slew of every clock sink at TT
# ============================================================================
# CHECKS_CLOCK_DB names the database, and its SPEF is read from beside it.

set repo_dir [file normalize [file join [file dirname [info script]] ..]]

# The specification's limit at the typical corner, in ps
set slew_limit 60.0
set macro_count 10

set classes {register latch {clock gate} macro other}
set expected {register latch {clock gate} macro}

proc fail {text} {
    puts "CHECK_CLOCK_SLEW FAIL: $text"
    exit 1
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Typical corner session
# ----------------------------------------------------------------------------
# Only TT is loaded, since a session with several corners reports the slew
# of whichever corner it picks for each pin.
if {[catch {
    set database [file normalize $::env(CHECKS_CLOCK_DB)]
    set spef [file rootname $database].spef
    if {![file isfile $database]} { error "no database at $database" }
    if {![file isfile $spef]} { error "no SPEF beside the database ($spef)" }

    cd $repo_dir
    # kit.tcl wants a build folder, and this check writes nothing there
    if {![info exists ::env(FLOW_BUILD)]} { set ::env(FLOW_BUILD) [file dirname $database] }
    source flow/kit.tcl
    read_db $database
    set block [ord::get_db_block]

    # Liberty for every threshold voltage in the database, not only the
    # repair set, so that no cell of the tree is left without timing.
    set vts $repair_vts
    foreach inst [$block getInsts] {
        if {[regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> vt] && $vt ni $vts} { lappend vts $vt }
    }
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [concat [cell_libs TT $vts] [macro_libs]] {
        if {![file isfile $lib]} { error "no Liberty file $lib" }
        read_liberty $lib
    }
    source $platform_dir/setRC.tcl
    read_spef $spef

    set ::clock_tree_built 1
    read_sdc constraints/barrow_cp_func.sdc
} error]} {
    fail "cannot run: $error"
}

if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    fail "cannot run: time unit is [sta::unit_scale time] s, not ps"
}

# ----------------------------------------------------------------------------
# Linked cells
# ----------------------------------------------------------------------------
# A buffer without timing would stop the clock silently, so every cell
# with signal pins needs its TT view. Fill, decap and taps have none.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set unlinked {}
dict for {name master} $masters {
    set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
    }]
    if {$signals eq "" || [get_lib_cells -quiet */$name] ne ""} continue
    lappend unlinked $name
}
if {$unlinked ne ""} {
    fail "cannot run: no TT Liberty cell for [join $unlinked {, }]"
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# The walk starts at each clock's source and passes every buffer and
# inverter. Any other cell input that a clock reaches is a sink, and the
# walk goes on through those of its outputs that carry a clock (the GCLK
# of a clock gate, a clock multiplexer).
proc sink_class {pin inst} {
    set cell [get_property $inst ref_name]
    if {[[[ord::get_db] findMaster $cell] isBlock]} { return macro }
    if {[regexp {^ICG} $cell]} { return {clock gate} }
    if {[regexp {^(DLL|DHL)} $cell]} { return latch }
    if {[get_property $pin is_register_clock]} { return register }
    return other
}

set sinks [dict create]
set unannotated {}
set visited [dict create]
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set term [$block findBTerm [get_full_name $source]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            fail "cannot run: clock source [get_full_name $source] is not a connected port"
        }
        lappend nets [get_nets -quiet [[$term getNet] getName]]
    }
}
while {$nets ne ""} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    set name [get_full_name $net]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1

    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin clocks] eq ""} continue
        set inst [get_cells -of_objects $pin]
        set cell [get_lib_cells -quiet -of_objects $inst]
        if {$cell eq ""} {
            fail "cannot run: [plain [get_full_name $inst]] on the clock tree has no Liberty cell"
        }
        set through [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
        if {!$through} {
            dict set sinks [get_full_name $pin] [list [sink_class $pin $inst] $pin]
        }
        foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
            if {$through || [get_property $output clocks] ne ""} {
                lappend nets {*}[get_nets -quiet -of_objects $output]
            }
        }
    }
}

# Every register, macro and clock-gate clock pin must have been reached, or
# the walk missed part of a tree.
set reached [dict create]
foreach name [dict keys $sinks] { dict set reached [plain $name] 1 }
set unreached {}
foreach pin [all_registers -clock_pins] {
    set name [plain [get_full_name $pin]]
    if {![dict exists $reached $name]} { lappend unreached $name }
}
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set name [plain [$inst getName]]/CLK
    if {![dict exists $reached $name]} { lappend unreached $name }
}

# ----------------------------------------------------------------------------
# Slew per sink
# ----------------------------------------------------------------------------
set count   [dict create]
set over    [dict create]
set worst   [dict create]
set worst_pin [dict create]
foreach class $classes {
    dict set count $class 0
    dict set over $class 0
    dict set worst $class ""
    dict set worst_pin $class ""
}
set unparsed {}
set violations {}
dict for {name sink} $sinks {
    lassign $sink class pin
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        lappend unparsed "[plain $name] ($slew)"
        continue
    }
    dict incr count $class
    if {[dict get $worst $class] eq "" || $slew > [dict get $worst $class]} {
        dict set worst $class $slew
        dict set worst_pin $class [plain $name]
    }
    if {$slew > $slew_limit} {
        dict incr over $class
        lappend violations [list $slew $class [plain $name]]
    }
}

# Nets of the tree without parasitics would be timed as ideal wires
foreach name [dict keys $visited] {
    set net [get_nets $name]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
        if {![sta::parasitics_annotated $pin [sta::cmd_scene]]} { lappend unannotated [plain $name] }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "check_clock_slew: [plain $database] at TT, mode func, limit [format %.0f $slew_limit] ps"
puts [format "%-12s %8s %10s %6s  %s" class pins "worst ps" over "worst pin"]
foreach class $classes {
    set value [dict get $worst $class]
    puts [format "%-12s %8d %10s %6d  %s" $class [dict get $count $class] \
        [expr {$value eq "" ? "-" : [format %.1f $value]}] [dict get $over $class] [dict get $worst_pin $class]]
}
puts [format "%-12s %8d" "tree nets" [dict size $visited]]

foreach violation [lsort -real -decreasing -index 0 $violations] {
    lassign $violation slew class name
    puts [format "OVER  %-60s %7.1f ps  %s" $name $slew $class]
}

set misses {}
foreach class $expected {
    if {[dict get $count $class] == 0} { lappend misses "class $class is empty" }
}
if {[dict get $count macro] != $macro_count} {
    lappend misses "[dict get $count macro] macro clock pins, expected $macro_count"
}
if {$unreached ne ""} {
    lappend misses "[llength $unreached] clock pins not reached from a clock source (first [lindex $unreached 0])"
}
if {$unparsed ne ""} {
    lappend misses "[llength $unparsed] slews not parsed (first [lindex $unparsed 0])"
}
if {$unannotated ne ""} {
    lappend misses "[llength $unannotated] clock nets without parasitics (first [lindex $unannotated 0])"
}
if {$violations ne ""} {
    lassign [lindex [lsort -real -decreasing -index 0 $violations] 0] slew class name
    lappend misses [format "%d clock pins over %.0f ps, worst %s %.1f ps" \
        [llength $violations] $slew_limit $name $slew]
}

if {$misses ne ""} {
    foreach text $misses { puts "MISS  $text" }
    fail [join $misses "; "]
}
set total [tcl::mathop::+ {*}[dict values $count]]
puts [format "CHECK_CLOCK_SLEW PASS (%d clock pins at most %.0f ps at TT, worst %.1f ps)" \
    $total $slew_limit [tcl::mathfunc::max {*}[lmap value [dict values $worst] { expr {$value eq "" ? 0 : $value} }]]]
