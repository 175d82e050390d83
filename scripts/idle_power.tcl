# ============================================================================
# idle_power.tcl  Gated flops and standard-cell power in OpenSTA
# ============================================================================
# Run by scripts/idle_power.sh, which passes its inputs in the environment.

source flow/kit.tcl

set netlist  $::env(IDLE_POWER_NETLIST)
set spef     $::env(IDLE_POWER_SPEF)
set flavours $::env(IDLE_POWER_FLAVOURS)

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------
foreach lib [concat [cell_libs TT $flavours] [macro_libs]] {
    read_liberty $lib
}
read_verilog $netlist
link_design $::env(FLOW_TOP)

# ----------------------------------------------------------------------------
# Flops behind a clock gate
# ----------------------------------------------------------------------------
# A clock net is followed back through buffers, inverters and delay cells
# to an input port. Its result is the port, or an empty name for a net that
# logic drives, and the number of clock gates passed on the way.
proc clock_root {net} {
    global roots
    set name [get_full_name $net]
    if {[info exists roots($name)]} {
        return $roots($name)
    }
    set result [list "" 0]
    set port [get_ports -quiet -of_objects $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
        set result [list [get_full_name $port] 0]
    } elseif {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            lassign [clock_root [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]] source gates
            set result [list $source [expr {$gates + 1}]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set result [clock_root [get_nets -of_objects [get_pins [get_full_name $cell]/A]]]
        }
    }
    set roots($name) $result
    return $result
}

# The SRAM macros count as registers in their views and are left out.
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell ref_name] ni $macro_masters} {
        lappend flops $cell
    }
}
set gated 0
set by_port [dict create]
foreach flop $flops {
    set clock [get_nets -quiet -of_objects [get_pins [get_full_name $flop]/CLK]]
    lassign [expr {[llength $clock] ? [clock_root $clock] : [list "" 0]}] source gates
    if {$source eq ""} {
        set source "logic"
    }
    dict incr by_port "$source [expr {$gates > 0 ? {gated} : {free}}]"
    if {$gates > 0 && $source ne "logic"} {
        incr gated
    }
}
puts "GATES flops [llength $flops] gated $gated"
dict for {key count} $by_port {
    puts "GATES clock $key $count"
}

# ----------------------------------------------------------------------------
# Power of each activity file
# ----------------------------------------------------------------------------
# Mission-mode constraints give the clocks and the port drivers. The clocks
# are propagated, so the tree's own slews set its internal power.
read_sdc constraints/barrow_cp_func.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
}

# Pins that no dumped net reaches get activity propagated from their inputs,
# so the share of pins annotated from the dump is reported with the power.
foreach {name vcd} $::env(IDLE_POWER_ACTIVITY) {
    read_vcd -scope $::env(IDLE_POWER_SCOPE) $vcd
    puts "ANNOTATION $name"
    report_activity_annotation
    lassign [sta::design_power [sta::cmd_scene]] \
        - - - total - - - sequential - - - combinational - - - clock - - - macro
    puts [format "POWER %s standard_cell %.6e sequential %.6e combinational %.6e clock %.6e macro %.6e total %.6e" \
        $name [expr {$sequential + $combinational + $clock}] $sequential $combinational $clock $macro $total]
}
