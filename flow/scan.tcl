# ============================================================================
# scan.tcl  Scan chain stitching in placement order
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

# Only the database is needed here, so no Liberty is read and the thread
# count stays at the one given on the command line.
read_db $build_dir/4_place.odb

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc signal_pins {inst io} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq $io} { lappend pins $iterm }
    }
    return $pins
}

# Buffers, inverters and delay cells: one signal input, one output.
proc is_repeater {inst} {
    return [expr {[llength [signal_pins $inst INPUT]] == 1 && [llength [signal_pins $inst OUTPUT]] == 1}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    return $loads
}

# Clock port behind a clock pin, through clock gates (GCLK back to CLK) and
# repeaters.
proc clock_domain {iterm} {
    global domain_of_net
    set net [$iterm getNet]
    set visited {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists domain_of_net($name)]} break
        lappend visited $name
        set driver [net_driver $net]
        if {$driver eq ""} {
            set domain_of_net($name) [input_port $net]
            break
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[lindex [signal_pins $inst INPUT] 0] getNet]
        } else {
            error "scan: clock net $name is driven by [$inst getName], which is no gate or repeater"
        }
    }
    if {$net eq "NULL" || $domain_of_net([$net getName]) eq ""} {
        error "scan: clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no clock port"
    }
    foreach name $visited { set domain_of_net($name) $domain_of_net([$net getName]) }
    return $domain_of_net([$net getName])
}

# A synchronizer's first stage takes its D, through repeaters only, from a
# flop of another domain or from a raw reset port.
proc is_first_stage {inst domain} {
    global reset_ports
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [expr {[input_port $net] in $reset_ports}]
        }
        set source [$driver getInst]
        if {[is_repeater $source]} {
            set net [[lindex [signal_pins $source INPUT] 0] getNet]
            continue
        }
        set clock [$source findITerm CLK]
        if {$clock eq "NULL" || [[$driver getMTerm] getName] eq "GCLK"} {
            return 0
        }
        return [expr {[clock_domain $clock] ne $domain}]
    }
    return 0
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_centre {bterm} {
    global dbu
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {ids} {
    global flop_point
    set sum_x 0.0
    set sum_y 0.0
    foreach id $ids {
        set sum_x [expr {$sum_x + [lindex $flop_point($id) 0]}]
        set sum_y [expr {$sum_y + [lindex $flop_point($id) 1]}]
    }
    return [list [expr {$sum_x / [llength $ids]}] [expr {$sum_y / [llength $ids]}]]
}

set reset_ports [exec $::env(PYTHON) -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(reset["port"] for reset in [design["reset"]] + design.get("more_resets", [])))
} $::env(FLOW_DESIGN)]

# ----------------------------------------------------------------------------
# Scan flops and their domains
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
    set id [llength $flops]
    lappend flops $inst
    set flop_point($id)  [centre $inst]
    set flop_domain($id) [clock_domain [$inst findITerm CLK]]
    dict lappend domain_flops $flop_domain($id) $id
}
set flop_count [llength $flops]
set first_stages 0
for {set id 0} {$id < $flop_count} {incr id} {
    set flop_first($id) [is_first_stage [lindex $flops $id] $flop_domain($id)]
    incr first_stages $flop_first($id)
}

set domains [lsort -command {apply {{a b} {
    upvar #0 domain_flops groups
    expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
}}} [dict keys $domain_flops]]
set main_domain [lindex $domains 0]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in($chain)  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out($chain) [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out($chain) eq "NULL"} {
        error "scan: scan_in\[$chain\] has no scan_out\[$chain\]"
    }
}
if {$chain_count == 0 || $flop_count < $chain_count} {
    error "scan: $flop_count scan flops for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Regions of equal flop count
# ----------------------------------------------------------------------------
# The die is cut into columns of equal flop count, each column into rows,
# with the column count that makes the regions closest to square. The flops
# of the smaller domains travel as one item at their centroid, so that a
# single chain carries them and only a few lockups are needed.
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chain_sizes [expr {$base + ($chain < $extra)}]
}

set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set columns 1
for {set n 1} {$n <= $chain_count} {incr n} {
    if {$chain_count % $n} continue
    if {abs($n - sqrt($chain_count * $aspect)) < abs($columns - sqrt($chain_count * $aspect))} {
        set columns $n
    }
}
set rows [expr {$chain_count / $columns}]

set minor_ids [concat {*}[lmap domain [lrange $domains 1 end] { dict get $domain_flops $domain }]]
set items {}
if {[llength $minor_ids] > 0 && [llength $minor_ids] <= $base} {
    set flop_point(minor) [centroid $minor_ids]
    lappend items [list minor [llength $minor_ids]]
    foreach id [dict get $domain_flops $main_domain] { lappend items [list $id 1] }
} else {
    for {set id 0} {$id < $flop_count} {incr id} { lappend items [list $id 1] }
}

# Splits items sorted along one axis into groups of the given sizes. An
# item heavier than one flop that would straddle a cut moves to the nearer
# side of it.
proc split_sorted {items sizes} {
    set heavy [lsearch -index 1 -not -exact $items 1]
    if {$heavy >= 0} {
        set item [lindex $items $heavy]
        set weight [lindex $item 1]
        set items [lreplace $items $heavy $heavy]
        set start $heavy
        set cut 0
        foreach size [lrange $sizes 0 end-1] {
            incr cut $size
            if {$start < $cut && $cut < $start + $weight} {
                set start [expr {$start + $weight - $cut <= $cut - $start ? $cut - $weight : $cut}]
                break
            }
        }
        set items [linsert $items $start $item]
    }
    set groups {}
    set group {}
    set filled 0
    set index 0
    foreach item $items {
        lappend group [lindex $item 0]
        incr filled [lindex $item 1]
        if {$filled == [lindex $sizes $index]} {
            lappend groups $group
            set group {}
            set filled 0
            incr index
        }
    }
    if {[llength $groups] != [llength $sizes]} {
        error "scan: region split left [llength $group] items over"
    }
    return $groups
}

proc sort_along {ids axis} {
    global flop_point
    set keyed [lmap id $ids { list $id [lindex $flop_point($id) $axis] }]
    return [lmap pair [lsort -real -index 1 $keyed] { lindex $pair 0 }]
}

proc weighted {ids} {
    global minor_ids
    return [lmap id $ids { list $id [expr {$id eq "minor" ? [llength $minor_ids] : 1}] }]
}

set column_sizes {}
for {set column 0} {$column < $columns} {incr column} {
    lappend column_sizes [tcl::mathop::+ {*}[lrange $chain_sizes [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]]
}
set regions {}
set column 0
foreach column_items [split_sorted [weighted [sort_along [lmap item $items { lindex $item 0 }] 0]] $column_sizes] {
    set row_sizes [lrange $chain_sizes [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]
    lappend regions {*}[split_sorted [weighted [sort_along $column_items 1]] $row_sizes]
    incr column
}

# ----------------------------------------------------------------------------
# Chain to port assignment
# ----------------------------------------------------------------------------
# Each region takes the free scan_in and scan_out pair nearest its centroid.
set pairs {}
set region 0
foreach group $regions {
    set point [centroid $group]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set cost [expr {[distance $point [port_centre $scan_in($chain)]] + [distance $point [port_centre $scan_out($chain)]]}]
        lappend pairs [list $region $chain $cost]
    }
    incr region
}
foreach pair [lsort -real -index 2 $pairs] {
    lassign $pair region chain
    if {[info exists region_chain($region)] || [info exists chain_region($chain)]} continue
    set region_chain($region) $chain
    set chain_region($chain) $region
}

# ----------------------------------------------------------------------------
# Order inside a chain
# ----------------------------------------------------------------------------
# Each domain segment follows a serpentine of stripes whose pitch balances
# the stripe runs against the steps inside a stripe. Of its eight variants
# the one with the shortest path from entry to exit point is kept.
proc serpentine {ids vertical descending flip} {
    global flop_point
    set along [expr {$vertical ? 1 : 0}]
    set across [expr {1 - $along}]
    set low_a  1e9
    set high_a -1e9
    set low_c  1e9
    set high_c -1e9
    foreach id $ids {
        set a [lindex $flop_point($id) $along]
        set c [lindex $flop_point($id) $across]
        set low_a [expr {min($low_a, $a)}]
        set high_a [expr {max($high_a, $a)}]
        set low_c [expr {min($low_c, $c)}]
        set high_c [expr {max($high_c, $c)}]
    }
    set span_a [expr {max($high_a - $low_a, 1.0)}]
    set span_c [expr {max($high_c - $low_c, 1.0)}]
    set pitch [expr {sqrt(3.0 * $span_a * $span_c / [llength $ids])}]
    set stripes [expr {max(1, int(round($span_c / $pitch)))}]

    set keyed {}
    foreach id $ids {
        set a [lindex $flop_point($id) $along]
        set c [lindex $flop_point($id) $across]
        set stripe [expr {min($stripes - 1, int(($c - $low_c) / $span_c * $stripes))}]
        if {$descending} { set stripe [expr {$stripes - 1 - $stripe}] }
        set reverse [expr {($stripe % 2) ^ $flip}]
        lappend keyed [list $id $stripe [expr {$reverse ? -$a : $a}]]
    }
    set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
    return [lmap item $keyed { lindex $item 0 }]
}

proc path_length {ids entry exit} {
    global flop_point
    set length 0.0
    set last $entry
    foreach id $ids {
        set length [expr {$length + [distance $last $flop_point($id)]}]
        set last $flop_point($id)
    }
    return [expr {$length + [distance $last $exit]}]
}

proc best_serpentine {ids entry exit} {
    set best {}
    set best_length 1e12
    foreach vertical {0 1} {
        foreach descending {0 1} {
            foreach flip {0 1} {
                set order [serpentine $ids $vertical $descending $flip]
                set length [path_length $order $entry $exit]
                if {$length < $best_length} {
                    set best $order
                    set best_length $length
                }
            }
        }
    }
    return $best
}

# A segment that would end on a synchronizer's first stage swaps that flop
# with the nearest earlier one that is not. The stage would otherwise drive
# a lockup or a scan-out port besides its second stage. A segment start is
# moved off a first stage the same way, where the segment allows it.
proc move_first_stages {order} {
    global flop_first
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0 && $flop_first([lindex $order $index])} {incr index -1} {}
    if {$index < 0} {
        error "scan: a segment holds only synchronizer first stages"
    }
    if {$index != $last} {
        set moved [lindex $order $index]
        set order [lreplace $order $index $index [lindex $order $last]]
        set order [lreplace $order $last $last $moved]
    }
    for {set index 0} {$index < $last && $flop_first([lindex $order $index])} {incr index} {}
    if {$index != 0 && $index < $last} {
        set first [lindex $order 0]
        set order [lreplace $order 0 0 [lindex $order $index]]
        set order [lreplace $order $index $index $first]
    }
    return $order
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group [lindex $regions $chain_region($chain)]
    set segments {}
    foreach domain $domains {
        set members {}
        foreach id $group {
            if {$id eq "minor"} {
                foreach minor $minor_ids {
                    if {$flop_domain($minor) eq $domain} { lappend members $minor }
                }
            } elseif {$flop_domain($id) eq $domain} {
                lappend members $id
            }
        }
        if {[llength $members]} { lappend segments $members }
    }

    set entry [port_centre $scan_in($chain)]
    set chain_order($chain) {}
    for {set index 0} {$index < [llength $segments]} {incr index} {
        set members [lindex $segments $index]
        if {$index + 1 < [llength $segments]} {
            set exit [centroid [lindex $segments [expr {$index + 1}]]]
        } else {
            set exit [port_centre $scan_out($chain)]
        }
        set order [move_first_stages [best_serpentine $members $entry $exit]]
        lappend chain_order($chain) $order
        set entry $flop_point([lindex $order end])
    }
}

# ----------------------------------------------------------------------------
# Wire length before stitching
# ----------------------------------------------------------------------------
proc total_hpwl {} {
    global block dbu
    set total 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} continue
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set total [expr {$total + [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    }
    return [expr {$total / $dbu}]
}

set hpwl_before [total_hpwl]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set scan_lockup   DLLx1_ASAP7_75t_R
set scan_gate     AND2x2_ASAP7_75t_$base_vt
set lockup_master [[ord::get_db] findMaster $scan_lockup]
set gate_master   [[ord::get_db] findMaster $scan_gate]
set buffer_master [[ord::get_db] findMaster $port_buffer]
if {$lockup_master eq "NULL" || $gate_master eq "NULL" || $buffer_master eq "NULL"} {
    error "scan: $scan_lockup, $scan_gate or $port_buffer is not in the database"
}

proc place_at {inst point} {
    global dbu
    $inst setLocation [expr {int([lindex $point 0] * $dbu)}] [expr {int([lindex $point 1] * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc output_net {iterm label} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $label]
        $iterm connect $net
    }
    return $net
}

# Connects a scan input pin and keeps the net it leaves for clean-up.
proc connect_scan_input {iterm net} {
    global released
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend released $old
    }
    $iterm connect $net
}

# Each chain end passes an AND with scan_mode before its port buffer. The
# mission modes hold scan_mode at 0, so scan_out is a constant there and
# needs no output budget, which the specification gives only in test.
set mode_port [$block findBTerm scan_mode]
if {$mode_port eq "NULL"} {
    error "scan: the design has no scan_mode port"
}
set mode_net [$mode_port getNet]
set mode_loads [$mode_net getITerms]
if {[llength $mode_loads] == 1 && [is_repeater [[lindex $mode_loads 0] getInst]]} {
    set mode_buffer [[lindex $mode_loads 0] getInst]
    if {[string match INV* [[$mode_buffer getMaster] getName]]} {
        error "scan: scan_mode enters through the inverter [$mode_buffer getName]"
    }
    set mode_net [[lindex [signal_pins $mode_buffer OUTPUT] 0] getNet]
}

set released {}
set added_buffers 0
set added_gates 0
set link_length 0.0
set edge_y [expr {[[$block getCoreArea] yMin] / $dbu}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    # Port buffer after scan_in, unless placement gave it one
    set port_net [$scan_in($chain) getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
        set net [output_net [lindex [signal_pins [[lindex $loads 0] getInst] OUTPUT] 0] scan_in_buffered$chain]
    } else {
        set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer$chain]
        place_at $buffer [list [lindex [port_centre $scan_in($chain)] 0] $edge_y]
        [$buffer findITerm A] connect $port_net
        set net [odb::dbNet_create $block scan_in_buffered$chain]
        [$buffer findITerm Y] connect $net
        incr added_buffers
    }

    # Flops in order, a lockup at each change of domain
    set previous ""
    set point [port_centre $scan_in($chain)]
    set lockups 0
    set elements {}
    foreach segment $chain_order($chain) {
        if {$previous ne ""} {
            set flop [lindex $flops $previous]
            set latch [odb::dbInst_create $block $lockup_master scan_chain${chain}_lockup$lockups]
            place_at $latch $flop_point($previous)
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
            set net [odb::dbNet_create $block scan_chain${chain}_link$lockups]
            [$latch findITerm Q] connect $net
            lappend elements [list L [$latch getName] $flop_domain($previous)]
            incr lockups
        }
        foreach id $segment {
            set flop [lindex $flops $id]
            connect_scan_input [$flop findITerm SI] $net
            set link_length [expr {$link_length + [distance $point $flop_point($id)]}]
            set point $flop_point($id)
            set net [output_net [$flop findITerm QN] scan_chain${chain}_qn[llength $elements]]
            lappend elements [list F [$flop getName] $flop_domain($id)]
            set previous $id
        }
    }

    # Chain end through the scan_mode gate to the port buffer
    set gate [odb::dbInst_create $block $gate_master scan_out_gate$chain]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $mode_net
    set gated_net [odb::dbNet_create $block scan_out_gated$chain]
    [$gate findITerm Y] connect $gated_net
    incr added_gates

    set port_net [$scan_out($chain) getNet]
    set driver [net_driver $port_net]
    if {$driver ne "" && [is_repeater [$driver getInst]]} {
        set buffer [$driver getInst]
        connect_scan_input [lindex [signal_pins $buffer INPUT] 0] $gated_net
    } else {
        if {$driver ne ""} {
            set tie [$driver getInst]
            $driver disconnect
            if {[llength [signal_pins $tie INPUT]] == 0} { odb::dbInst_destroy $tie }
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$chain]
        place_at $buffer [list [lindex [port_centre $scan_out($chain)] 0] $edge_y]
        [$buffer findITerm A] connect $gated_net
        [$buffer findITerm Y] connect $port_net
        incr added_buffers
    }
    place_at $gate [centre $buffer]
    set link_length [expr {$link_length + [distance $point [port_centre $scan_out($chain)]]}]
    set chain_elements($chain) $elements
    set chain_lockups($chain) $lockups
}

# ----------------------------------------------------------------------------
# Released constants
# ----------------------------------------------------------------------------
# The scan inputs were tied low, each by a tie cell of its own. Tie cells
# and repeaters left without a load are removed, in order of net name. The
# order of removal decides which object numbers later cells and nets reuse,
# and sorted by their handles (memory addresses) it changed from run to
# run, and with it the tree and the global route.
set released_by_name [dict create]
foreach net $released {
    dict set released_by_name [$net getName] $net
}
set removed 0
foreach name [lsort [dict keys $released_by_name]] {
    set net [dict get $released_by_name $name]
    while {$net ne "NULL" && [net_loads $net] == 0} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set inputs [signal_pins $inst INPUT]
        if {[llength $inputs] > 1 || [llength [signal_pins $inst OUTPUT]] != 1} break
        set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
}

# ----------------------------------------------------------------------------
# Legalization and supplies
# ----------------------------------------------------------------------------
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

set hpwl_after [total_hpwl]

# ----------------------------------------------------------------------------
# Chain order file
# ----------------------------------------------------------------------------
set design [$block getName]
set file [open $build_dir/scan_chains.txt w]
puts $file "# Scan chains of $design, generated by flow/scan.tcl from the placed database."
puts $file "# One line per chain: name, scan-in port, scan-out port, length in flops, clock"
puts $file "# domains (comma-separated), then every element from scan-in to scan-out."
puts $file "# F is a scan flop, shifting SI to QN with an inversion. L is a lockup latch,"
puts $file "# transparent while its clock is low, which adds no shift cycle and no inversion."
puts $file "# Each chain ends on scan_out_gate<N>, an AND with scan_mode, which is not listed."
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set line [list chain$chain [$scan_in($chain) getName] [$scan_out($chain) getName] \
        [llength [lsearch -all -index 0 $chain_elements($chain) F]]]
    set domains_here {}
    foreach element $chain_elements($chain) {
        if {[lindex $element 2] ni $domains_here} { lappend domains_here [lindex $element 2] }
    }
    lappend line [join $domains_here ,]
    foreach element $chain_elements($chain) {
        lappend line [lindex $element 0]:[string map {\\ {}} [lindex $element 1]]
    }
    puts $file [join $line " "]
}
close $file

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan.txt w]
puts $report [format "%-6s %-12s %-13s %7s %8s  %s" chain "scan in" "scan out" flops lockups "flops by domain"]
set total_lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set counts {}
    foreach element $chain_elements($chain) {
        if {[lindex $element 0] eq "F"} { dict incr counts [lindex $element 2] }
    }
    set length [tcl::mathop::+ {*}[dict values $counts]]
    lappend lengths $length
    incr total_lockups $chain_lockups($chain)
    puts $report [format "%-6d %-12s %-13s %7d %8d  %s" $chain [$scan_in($chain) getName] \
        [$scan_out($chain) getName] $length $chain_lockups($chain) \
        [join [lmap {domain count} $counts { string cat "$domain $count" }] ", "]]
}
puts $report ""
puts $report [format "%-40s %10d" "scan flops" $flop_count]
puts $report [format "%-40s %10s" "chain length, shortest to longest" "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"]
puts $report [format "%-40s %10d" "lockup latches" $total_lockups]
puts $report [format "%-40s %10d" "synchronizer first stages" $first_stages]
puts $report [format "%-40s %10s" "regions (columns x rows)" "${columns} x ${rows}"]
puts $report [format "%-40s %10d" "port buffers added" $added_buffers]
puts $report [format "%-40s %10d" "scan_mode gates at scan_out" $added_gates]
puts $report [format "%-40s %10d" "tie cells and repeaters removed" $removed]
puts $report [format "%-40s %10.1f" "scan links, pin to pin (um)" $link_length]
puts $report [format "%-40s %10.1f" "net HPWL before stitching (um)" $hpwl_before]
puts $report [format "%-40s %10.1f" "net HPWL after stitching (um)" $hpwl_after]
puts $report [format "%-40s %10.1f" "net HPWL added (um)" [expr {$hpwl_after - $hpwl_before}]]
close $report

write_stage 5_scan
