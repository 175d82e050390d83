# ============================================================================
# clock_balance.tcl  Port-gate latency and clock-net slew after the tree
# ============================================================================
# Sourced by the clock-tree and global-route stages after port_skew.tcl.

# ----------------------------------------------------------------------------
# Port-register gates
# ----------------------------------------------------------------------------
# The tree builder balances each clock gate's subtree with a chain of delay
# buffers ahead of the gate. For the single-level gates in front of port
# registers (the fetch intake gate in run 8) the chain came out long, and
# those registers arrived up to 107 ps after the mean at SS, against 58.8.
# The chain is corrected here from the measured arrivals: a gate whose port
# registers sit late is moved up its chain by as many buffers as the offset
# is worth, and one that sits early gets delay buffers at its clock pin.

# Every core_clk port register: {pin offset gate}, the offset from the
# core_clk mean at the slow corner in ps.
proc port_register_offsets {} {
    global port_interfaces
    set arrivals [dict create]
    lassign [::clock_arrival::measure core_clk] name pins means
    dict for {pin corner_times} $pins {
        dict set arrivals [sta::get_full_name $pin] $corner_times
    }
    set mean [sta::time_sta_ui [dict get $means slow]]
    set found [dict create]
    foreach {interface clock ports} $port_interfaces {
        if {$clock ne "core_clk"} continue
        set direction [expr {[string match *_in $interface] ? "in" : "out"}]
        foreach reg [port_registers $ports $direction] {
            set key [get_full_name $reg]/CLK
            if {![dict exists $arrivals $key slow] || [dict exists $found $key]} continue
            set offset [expr {[sta::time_sta_ui [dict get $arrivals $key slow]] - $mean}]
            dict set found $key [list $offset [clock_gate_of $reg]]
        }
    }
    return $found
}

# Buffers above a pin, nearest first: the driver of its net, then each
# buffer whose output drives nothing but the next one.
proc clock_chain_above {iterm} {
    set chain {}
    set inst [net_driver [$iterm getNet]]
    while {$inst ne ""} {
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getITerms]] != 2} break
        set inst [net_driver $net]
    }
    return $chain
}

# Pins are looked up by their exact names, since a pattern can't match the
# escaped brackets of names such as g_lane\[1\]. Looked up by pattern,
# such pins matched nothing, and a trial on the first try of run 10 left
# the inputs of the split buffers beside them unconnected.
proc sta_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "clock balance: no pin $name" }
    return $pin
}

# Moves a pin onto the net of another pin through the timer's network edits.
proc move_pin {pin_name to_pin_name} {
    set pin [sta_pin $pin_name]
    set target [[sta_pin $to_pin_name] net]
    disconnect_pin [$pin net] $pin
    connect_pin $target $pin
}

# Arrival of a clock pin's rising edge at the slow corner in ps, midway
# between early and late.
proc clock_pin_arrival {name} {
    global cts_reference_clock
    set vertex [lindex [[sta_pin $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    return [sta::time_sta_ui [dict get $times $cts_reference_clock slow]]
}

# For each gate whose port registers sit late, the time that skipping the
# first k buffers of its chain takes off, k = 1 to the chain's length. The
# chain's buffers are the tree's large delay buffers, each worth more than
# the step of an added delay buffer: counted by that step, the intake gate
# of the first try of run 10 skipped four buffers for +87.5 ps and came out
# at -48.7 ps.
proc chain_savings {offsets threshold_ps} {
    set block [ord::get_db_block]
    set savings [dict create]
    foreach {gate average} [gate_averages $offsets] {
        if {$average <= $threshold_ps} continue
        set base [clock_pin_arrival $gate/CLK]
        set times {}
        foreach buffer [clock_chain_above [[$block findInst $gate] findITerm CLK]] {
            lappend times [expr {$base - [clock_pin_arrival [$buffer getName]/A]}]
        }
        dict set savings $gate $times
    }
    return $savings
}

# {gate average ...} over the gates' port registers.
proc gate_averages {offsets} {
    set gates [dict create]
    dict for {pin entry} $offsets {
        lassign $entry offset gate
        if {[string match "u_*" $gate] || [string match "g_*" $gate]} { dict lappend gates $gate $offset }
    }
    set averages {}
    dict for {gate values} $gates {
        lappend averages $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $averages
}

# The buffer that drives a net, or "".
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { return $inst }
        return ""
    }
    return ""
}

# The offsets and chain savings are measured once, ahead of every edit of
# the round.
proc balance_port_gates {offsets savings step_ps threshold_ps register_bound_ps} {
    global cts_delay_buffer
    set block [ord::get_db_block]
    set moved 0

    # Gates whose port registers sit late or early as a group
    set grouped {}
    foreach {gate average} [gate_averages $offsets] {
        if {abs($average) <= $threshold_ps} continue
        lappend grouped $gate
        set inst [$block findInst $gate]
        if {$average > 0} {
            # The gate's clock pin moves to the input of the k-th buffer
            # above it, the k whose saving comes nearest the offset.
            set count 0
            set best $average
            set index 0
            foreach saved [dict get $savings $gate] {
                incr index
                if {abs($average - $saved) < abs($best)} {
                    set best [expr {$average - $saved}]
                    set count $index
                }
            }
            if {$count == 0} continue
            # The savings are measured before the round's slew splits, and a
            # split buffer lifted beside a buffer of this chain ends the
            # chain there. The move goes as far up as the chain still
            # reaches (run 19 stopped here).
            set chain [clock_chain_above [$inst findITerm CLK]]
            if {$count > [llength $chain]} {
                puts [format "clock balance: %s chain now %d buffers, %d asked" $gate [llength $chain] $count]
                set count [llength $chain]
                if {$count == 0} continue
                set best [expr {$average - [lindex [dict get $savings $gate] [expr {$count - 1}]]}]
            }
            set source [[lindex $chain [expr {$count - 1}]] getName]/A
            move_pin $gate/CLK $source
            # A delay buffer inserted after such a move stopped run 15's
            # gate round with EST-0104 until the estimate was redone.
            estimate_parasitics -placement
            puts [format "clock balance: %s %+.1f ps, %d buffers of its chain skipped, %+.1f ps left" \
                $gate $average $count $best]
            incr moved
        } else {
            set count [expr {int(round(-$average / $step_ps))}]
            if {$count == 0} continue
            lassign [$inst getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $cts_delay_buffer -load_pins [sta_pin $gate/CLK] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbalance_
            }
            puts [format "clock balance: %s %+.1f ps, %d delay buffers added" $gate $average $count]
            incr moved
        }
    }

    # Single registers outside the bound: a late one is clocked from the net
    # above its leaf buffer, an early one gets a delay buffer.
    dict for {pin entry} $offsets {
        lassign $entry offset gate
        if {$gate in $grouped || abs($offset) <= $register_bound_ps} continue
        set iterm [sta::sta_to_db_pin [sta_pin $pin]]
        set name [[$iterm getInst] getName]
        if {$offset > 0} {
            set leaf [net_driver [$iterm getNet]]
            if {$leaf eq ""} continue
            move_pin $name/CLK [$leaf getName]/A
            puts [format "clock balance: %s %+.1f ps, clocked above its leaf buffer %s" $name $offset [$leaf getName]]
            incr moved
        } elseif {$offset < 0} {
            lassign [[$iterm getInst] getLocation] x y
            insert_buffer -buffer_cell $cts_delay_buffer -load_pins [sta_pin $pin] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbalance_
            puts [format "clock balance: %s %+.1f ps, one delay buffer added" $name $offset]
            incr moved
        }
    }
    return $moved
}

# ----------------------------------------------------------------------------
# Clock-net slew
# ----------------------------------------------------------------------------
# The specification holds clock pins to 60 ps at TT. A small gate's subtree
# can end on one leaf buffer whose sinks lie far apart (the BIST select
# copies sit beside their macros), and its slew then reaches 120 ps. Such a
# net gets a buffer for each group of sinks that lies away from its driver.
#
# Where the net's driver is itself a buffer, the new buffer is its sibling:
# lift_split_buffers hangs its input on the net above the driver, so that
# the group keeps its arrival. In run 9 the new buffers stood below the
# leaf buffer, and the synchronizers and port registers in the far groups
# arrived up to 106 ps after the mean at SS (limit 58.8 ps); the reset
# synchronizer then missed hold in shift and capture. A net driven by a
# clock gate keeps the buffer below the gate.
set ::split_siblings {}

# Every clock sink pin: the registers', latches' and macros' clock pins,
# which the timer lists as registers, and the clock pins of the clock
# gates, which it does not. In run 13 the write gate of the fetch unit,
# 48 um from its leaf buffer, read 106.5 ps at TT once routed (limit
# 60 ps), and no round had measured its net.
proc clock_sink_pins {} {
    set pins [sta::all_registers -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        lappend pins [sta_pin [$inst getName]/CLK]
    }
    return $pins
}

proc is_gate_pin {pin} {
    return [string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]
}

proc slow_clock_nets {slew_ps} {
    set nets [dict create]
    foreach pin [clock_sink_pins] {
        if {[get_property $pin slew_max] <= $slew_ps} continue
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
    }
    return $nets
}

# Register clock nets with a sink farther than the given distance from the
# driver. The tree hangs each cluster of sinks on the nearest branch point
# of its H-tree, which can lie 50 to 60 um away; the router then detours
# such a net in the congestion that hold repair adds. In run 11 two leaf
# nets of the fetch fill registers, 53 and 60 um from their buffers, read
# 57 and 83 ps at SS on the last global route, routed to about 100 um and
# reached 88 and 75 ps at TT (limit 60 ps), while the slew round before
# the repairs had measured both under its threshold.
# A clock gate's clock pin has a reach of its own (settings, gate_um).
# The clock pins of the gates named in skip_gates count for no reach: a
# split of the net that feeds a port-register gate puts a buffer ahead of
# that gate and moves all of its port registers. In run 19 such a split
# put six fetch intake registers at +107 ps (limit 58.8 ps); a trial that
# left the port gates out kept them within 50 ps. Their nets are still
# split when their slew reads over the limit (slow_clock_nets).
proc far_clock_nets {distance_um {gate_um ""} {skip_gates {}}} {
    set register_reach [ord::microns_to_dbu $distance_um]
    set gate_reach [ord::microns_to_dbu [expr {$gate_um eq "" ? $distance_um : $gate_um}]]
    set nets [dict create]
    foreach pin [clock_sink_pins] {
        if {[is_gate_pin $pin] && [dict exists $skip_gates [[[sta::sta_to_db_pin $pin] getInst] getName]]} continue
        set reach [expr {[is_gate_pin $pin] ? $gate_reach : $register_reach}]
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue
        set name [get_full_name $net]
        if {[dict exists $nets $name]} continue
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} continue
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        if {abs($x - $dx) + abs($y - $dy) > $reach} { dict set nets $name $net }
    }
    return $nets
}

# A lone group of sinks (all within the radius of its first member) is
# split off only when its centroid lies farther than lone_um from the
# driver.
# A slow net (slow_nets, measured on global-route parasitics) whose one
# group lies farther than slow_lone_um is treated as a far one. In run 16
# a BUFx12 drove 14 argument-bank registers 33 um away through 14.6 fF of
# wire; the route read 115 ps at SS, and the routed net 99.9 ps at TT.
proc split_clock_nets {nets radius_um buffer {lone_um ""} {gate_lone_um ""} {slow_nets {}} {slow_lone_um ""}} {
    set radius [ord::microns_to_dbu $radius_um]
    set slow_lone_reach [expr {$slow_lone_um eq "" ? 0 : [ord::microns_to_dbu $slow_lone_um]}]
    set lone_reach [expr {$lone_um eq "" ? 2 * $radius : [ord::microns_to_dbu $lone_um]}]
    set gate_lone_reach [expr {$gate_lone_um eq "" ? $lone_reach : [ord::microns_to_dbu $gate_lone_um]}]
    set split 0
    dict for {name net} $nets {
        # Groups of sinks within the radius of their first member
        set groups {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] gx gy members
                if {abs($gx - $x) + abs($gy - $y) <= $radius} {
                    lappend members [list $pin $x $y]
                    lset groups $index [list $gx $gy $members]
                    set placed 1
                    break
                }
            }
            if {!$placed} { lappend groups [list $x $y [list [list $pin $x $y]]] }
        }
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} continue
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
        # A net whose sinks form one group is split only where that group
        # lies far from the driver: the tree can hang a lone sink on a
        # branch far away, and a sink moved above its leaf buffer takes that
        # buffer's long input net. Where the driver is a gate, the group
        # gets a buffer below it. Hung beside the driver, such a buffer took
        # the place of a repeater on a long trunk in the first try of run
        # 11, and the fetch intake registers below that trunk came 20 ps
        # later.
        set lone 0
        if {[llength $groups] < 2} {
            set members [lindex $groups 0 2]
            set gx 0
            set gy 0
            set reach $lone_reach
            foreach member $members {
                set gx [expr {$gx + [lindex $member 1]}]
                set gy [expr {$gy + [lindex $member 2]}]
                if {[is_gate_pin [lindex $member 0]]} { set reach [expr {min($reach, $gate_lone_reach)}] }
            }
            if {$slow_lone_reach > 0 && [dict exists $slow_nets $name]} {
                set reach [expr {min($reach, $slow_lone_reach)}]
            }
            set gx [expr {$gx / [llength $members]}]
            set gy [expr {$gy / [llength $members]}]
            if {abs($gx - $dx) + abs($gy - $dy) <= $reach} continue
            # A buffer that drives the lone group moves to the group, and
            # its input net takes the long wire: the sinks keep their
            # number of stages. With a buffer added below it in the first
            # try of run 12, three argument-write port registers came 70 ps
            # after the core_clk mean at SS (limit 58.8 ps), where no later
            # round could take them back.
            set driver_inst [net_driver [sta::sta_to_db_net $net]]
            if {$driver_inst ne ""} {
                lassign [$driver_inst getLocation] ox oy
                set x [expr {int($gx) - [[$driver_inst getMaster] getWidth] / 2}]
                set y [expr {int($gy)}]
                $driver_inst setLocation $x $y
                $driver_inst setPlacementStatus PLACED
                puts [format "clock slew: %s, its driver %s moved from (%.1f, %.1f) to its sinks at (%.1f, %.1f) um" \
                    $name [$driver_inst getName] [ord::dbu_to_microns $ox] [ord::dbu_to_microns $oy] \
                    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                incr split
                continue
            }
            lappend groups [list $dx $dy {}]
            set lone 1
        }
        # The group nearest the driver stays on the net.
        set nearest 0
        set best 1e12
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] gx gy
            set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
            if {$distance < $best} {
                set best $distance
                set nearest $index
            }
        }
        set groups [lreplace $groups $nearest $nearest]
        foreach group $groups {
            set members [lindex $group 2]
            if {![llength $members]} continue
            set sx 0
            set sy 0
            foreach member $members {
                incr sx [lindex $member 1]
                incr sy [lindex $member 2]
            }
            set count [llength $members]
            set loads [lmap member $members { lindex $member 0 }]
            insert_buffer -buffer_cell $buffer -load_pins $loads \
                -buffer_name clksplit_ \
                -location [list [ord::dbu_to_microns [expr {$sx / $count}]] [ord::dbu_to_microns [expr {$sy / $count}]]]
            set driver_inst [net_driver [sta::sta_to_db_net $net]]
            set added [net_driver [[sta::sta_to_db_pin [lindex $loads 0]] getNet]]
            if {!$lone && $driver_inst ne "" && $added ne ""} {
                lappend ::split_siblings [list [$added getName] [$driver_inst getName]]
            }
        }
        puts "clock slew: $name, [llength $groups] distant sink groups buffered"
        incr split
    }
    return $split
}

# Hangs each buffer of the last split beside the buffer that drove its
# sinks.
proc lift_split_buffers {} {
    set lifted 0
    foreach pair $::split_siblings {
        lassign $pair added driver
        move_pin $added/A $driver/A
        puts "clock slew: $added beside $driver"
        incr lifted
    }
    set ::split_siblings {}
    return $lifted
}
