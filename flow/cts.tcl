# ============================================================================
# cts.tcl  Clock trees, timing repair and legalization
# ============================================================================

source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# The scan stage's database, or the placed one before scan stitching exists.
set checkpoint $build_dir/5_scan.odb
if {[info exists ::env(FLOW_CHECKPOINT)]} {
    set checkpoint $::env(FLOW_CHECKPOINT)
}
load_stage $checkpoint $flow_sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gate sizing
# ----------------------------------------------------------------------------
# The RTL's gates are the smallest ICG. Each one drives the root of its own
# subtree, and two levels of them stand between the root and most flops, so
# the larger gate takes about 190 ps off the insertion delay.
set gate_master [[ord::get_db] findMaster $cts_gate_cell]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------
# Placement leaves each reset synchronizer beside its reset port at the
# die's edge, far from the registers of its clock. In run 10 the tree fed
# u_reset_core from a branch about 220 um away: its clock pin reached
# 205.7 ps of slew at TT (limit 60 ps) and its arrival sat 57 to 65 ps after
# the core_clk mean (limit 58.8 ps). Its output is a synchronous reset of
# every register of its clock, so each synchronizer moves to the centroid
# of those registers, where the tree's leaves are dense, and the reset
# input takes the long wire instead.
proc centre_synchronizer {instance clock} {
    set block [ord::get_db_block]
    set sx 0.0
    set sy 0.0
    set count 0
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    if {!$count} { error "cts: no register of $clock to place $instance among" }
    set x [expr {int($sx / $count)}]
    set y [expr {int($sy / $count)}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match "$instance.*" [$inst getName]]} continue
        lassign [$inst getLocation] ox oy
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "cts: %s from (%.1f, %.1f) to the %s register centroid (%.1f, %.1f) um" [$inst getName] \
            [ord::dbu_to_microns $ox] [ord::dbu_to_microns $oy] $clock [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr moved
    }
    if {$moved != 2} { error "cts: $instance has $moved registers, expected the synchronizer's two" }
}
centre_synchronizer u_reset_core core_clk
centre_synchronizer u_reset_reg  reg_clk
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, nearly three times the
# M5 and M6 wires that the trunks take.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# The dummy loads are left out, because with both corners loaded the tree
# builder finds no master for them (CTS-0118).
repair_clock_inverters
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -dont_use_dummy_load \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Each macro's clock pin loads its net with 25 fF. The tree leaves it on
# its clock gate's output, and an ICGx4 gate cell gives it 85 to 125 ps at
# SS on the placement estimate, 3 to 39 um away (run 15); on run 13's ECO
# stage ring q5 read 97.2 ps and the argument banks 66.2 and 62.9 ps at TT,
# against the specification's 60 ps. Every macro clock pin that is not
# driven by a buffer beside it gets one at the pin; ring q4's, added by a
# slew round of run 13, read under the limit.
set macro_reach [ord::microns_to_dbu $cts_macro_clock_reach]
set macro_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend macro_pins $pin }
}
set macro_insts 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_insts }
}
if {!$macro_insts || [llength $macro_pins] != $macro_insts} {
    error "cts: [llength $macro_pins] macro clock pins for $macro_insts macros"
}
foreach pin $macro_pins {
    set term [sta::sta_to_db_pin $pin]
    set pin_name [get_full_name $pin]
    set output ""
    foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} { set output $other }
    }
    if {$output eq ""} { error "cts: $pin_name has no driver" }
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    lassign [$term getAvgXY] ok px py
    lassign [$output getAvgXY] ok dx dy
    set distance [expr {abs($px - $dx) + abs($py - $dy)}]
    if {[string match BUF* $master] && $distance <= $macro_reach} continue
    insert_buffer -buffer_cell $cts_macro_clock_buffer -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]] -buffer_name clkmacro_
    puts [format "cts: %s, driven by %s (%s) %.1f um away, gets a %s beside it" $pin_name \
        [$driver getName] $master [ord::dbu_to_microns $distance] $cts_macro_clock_buffer]
}

set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
estimate_parasitics -placement
read_built_sdc

# ----------------------------------------------------------------------------
# Port gates fed from afar
# ----------------------------------------------------------------------------
# The tree can feed a port-register gate from a leaf buffer across a macro.
# The fetch intake gate of runs 11 to 13 sits in the intake gap at x = 85 um,
# but its delay chain runs to the channel west of ring q1 and back, two
# 40 um crossings over the macro where M4 is blocked. Global routes took
# those nets to 131 and 139 um, and the intake registers read 22 to 50 ps
# later there than on the placement estimate. Such a gate is moved to the
# output of the last buffer of its own chain that stands beside it, and the
# latency it loses is put back by delay buffers at its clock pin, so that
# every wire of its feed is short and reads the same on both estimates.
set gate_reach [ord::microns_to_dbu $cts_gate_reach]
set offsets [port_register_offsets]
foreach {gate average} [gate_averages $offsets] {
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    lassign [$clock_pin getAvgXY] ok gx gy
    set chain [clock_chain_above $clock_pin]
    if {![llength $chain]} continue
    lassign [[[lindex $chain 0] findITerm Y] getAvgXY] ok dx dy
    if {abs($dx - $gx) + abs($dy - $gy) <= $gate_reach} continue

    set source ""
    foreach buffer [lrange $chain 1 end] {
        lassign [[$buffer findITerm Y] getAvgXY] ok bx by
        if {abs($bx - $gx) + abs($by - $gy) <= $gate_reach} {
            set source $buffer
            break
        }
    }
    if {$source eq ""} {
        puts "cts: $gate has no buffer of its chain within $cts_gate_reach um"
        continue
    }

    set target [get_property [get_pins $gate/CLK] arrival_max_rise]
    set load ""
    foreach term [[[$source findITerm Y] getNet] getITerms] {
        if {[$term isInputSignal]} { set load [[$term getInst] getName]/[[$term getMTerm] getName]; break }
    }
    move_pin $gate/CLK $load
    estimate_parasitics -placement
    set start [get_property [get_pins $gate/CLK] arrival_max_rise]

    # One buffer gives the step, the rest follow from it.
    set added 0
    set step 0.0
    while {$added < $cts_gate_delay_limit} {
        set arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
        if {$added && $target - $arrival < $step / 2} break
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $cts_delay_buffer -load_pins [sta_pin $gate/CLK] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkfeed_
        estimate_parasitics -placement
        incr added
        set step [expr {[get_property [get_pins $gate/CLK] arrival_max_rise] - $arrival}]
    }
    puts [format "cts: %s fed from %s beside it (driver was %.1f um away), %+.1f ps, %d delay buffers, %+.1f ps left" \
        $gate [$source getName] [ord::dbu_to_microns [expr {abs($dx - $gx) + abs($dy - $gy)}]] \
        [expr {$start - $target}] $added [expr {[get_property [get_pins $gate/CLK] arrival_max_rise] - $target}]]
}

# With every port gate fed over short wires, the placement estimate of its
# registers holds at global route, so the gates are balanced here. Single
# registers wait for global route, since their leaf nets can be long.
estimate_parasitics -placement
set offsets [port_register_offsets]
set savings [chain_savings $offsets $cts_gate_threshold]
balance_port_gates $offsets $savings $cts_gate_step $cts_gate_threshold 1e9

set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
estimate_parasitics -placement
read_built_sdc

# ----------------------------------------------------------------------------
# Balance across clocks
# ----------------------------------------------------------------------------
# In shift and capture all three clocks come from one tester source, so the
# short reg_clk and tck trees are delayed at their roots to the mean
# arrival of core_clk. Otherwise every crossing in capture would need
# hold buffers for the whole difference.
proc delay_root {clock count} {
    global block cts_delay_buffer
    set port [$block findBTerm $clock]
    set bbox [[lindex [$port getBPins] 0] getBBox]
    set location [list [ord::dbu_to_microns [$bbox xCenter]] [ord::dbu_to_microns [$bbox yCenter]]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -net [[$port getNet] getName] -buffer_cell $cts_delay_buffer \
            -location $location -buffer_name clkdelay_${clock}_
    }
    estimate_parasitics -placement
    return [mean_clock_arrival $clock slow]
}

set target [mean_clock_arrival $cts_reference_clock slow]
foreach clock $cts_balanced_clocks {
    set start [mean_clock_arrival $clock slow]
    if {$start >= $target} continue
    set first [delay_root $clock 1]
    set second [delay_root $clock 1]
    set step [expr {$second - $first}]
    set count [expr {int(round(($target - $second) / $step))}]
    if {$count > 0} {
        delay_root $clock $count
    }
    puts [format "cts: %s mean arrival %.1f ps to %.1f ps, %d delay buffers" $clock $start \
        [mean_clock_arrival $clock slow] [expr {$count + 2}]]
}
detailed_placement
estimate_parasitics -placement
read_built_sdc

report_to cts_pre_repair.txt {
    report_clock_latency -scenes slow -digits 1
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -min -digits 1
}

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------
# Hold between registers is repaired here, on the placement estimate. Run 9
# left all of it to global route, where each buffer passes through an
# incremental route: 6,597 buffers took about 85 minutes there. Port paths
# wait for global route, because the clock corrections there move the port
# registers' gates by up to 90 ps; repaired here, those paths got buffers
# that the corrections then turned into setup misses. The test modes also
# wait, since most of their extra hold paths are port and reset paths.
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $cts_repair_tns -verbose
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
repair_hold $cts_hold_margin
unset_path_exceptions -hold -from [all_inputs]
unset_path_exceptions -hold -to [all_outputs]
read_built_sdc

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_summary cts
write_timing_reports cts
report_port_skew cts_port_skew.txt

write_stage 6_cts
