# ============================================================================
# gpl_checks.tcl  Macro legality and supply connection after placement
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
load_stage $build_dir/4_place.odb "" slow

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set grid  [expr {[$tech getManufacturingGrid]}]
set core  [$block getCoreArea]
set failures {}
set report [open $build_dir/reports/gpl_checks.txt w]

proc note {result text} {
    global report failures
    puts $report [format "%-5s %s" $result $text]
    if {$result ne "ok"} { lappend failures $text }
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    note FAIL "check_placement: $message"
} else {
    note ok "check_placement is clean"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set expected [llength [concat {*}$fp_north_pairs {*}$fp_south_pairs $fp_bank_pair]]
note [expr {[llength $macros] == $expected ? "ok" : "FAIL"}] "[llength $macros] macros placed of $expected"

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        note FAIL "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        note FAIL "$name has orientation [$inst getOrient]"
    }
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        note FAIL "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        note FAIL "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            note FAIL "$name overlaps [$other getName]"
        }
    }
}
if {![llength $failures]} {
    note ok "each macro fixed, inside the core, on grid, in R0 MY MX or R180, without overlap"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set floating 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr floating
            if {$floating <= 20} { note FAIL "[$inst getName]/[[$term getMTerm] getName] is not on $expected" }
        }
    }
}
if {$floating == 0} {
    note ok "every supply pin is on VDD or VSS"
} else {
    note FAIL "$floating supply pins are not on their net"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        note FAIL "check_power_grid $net: $message"
    } else {
        note ok "check_power_grid $net reaches every instance"
    }
}

close $report
if {[llength $failures]} {
    puts "gpl_checks: [llength $failures] failures, see $build_dir/reports/gpl_checks.txt"
    exit 1
}
