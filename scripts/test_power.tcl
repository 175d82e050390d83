# ============================================================================
# test_power.tcl  Power and static IR drop of one test window
# ============================================================================
# Run by scripts/test_power.sh, which passes its inputs in the environment.

source flow/kit.tcl

# ----------------------------------------------------------------------------
# Routed design at the typical corner
# ----------------------------------------------------------------------------
read_db $::env(TEST_POWER_ODB)
foreach lib [concat [cell_libs TT $::env(TEST_POWER_FLAVOURS)] [macro_libs]] {
    read_liberty $lib
}
read_sdc $::env(TEST_POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TEST_POWER_SPEF)

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_vcd -scope $::env(TEST_POWER_SCOPE) $::env(TEST_POWER_VCD)
puts "ANNOTATION"
report_activity_annotation

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
# Each group gives internal, switching, leakage and total power.
set groups [sta::design_power [sta::cmd_scene]]
foreach name {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
    puts [format "POWER %s internal %.6e switching %.6e leakage %.6e total %.6e" $name \
        {*}[lrange $groups $index [expr {$index + 3}]]]
}

# Macros and their chip enables
set macros [get_cells -filter "ref_name =~ fakeram*"]
foreach macro $macros {
    set name [get_full_name $macro]
    lassign [get_property [get_pins $name/ce_in] activity] density duty origin
    set power [lindex [sta::instance_power $macro [sta::cmd_scene]] 3]
    puts [format "MACRO %s power %.6e enable_duty %.4f enable_origin %s" $name $power $duty $origin]
}

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
# The kit gives M8 and M9 no resistance, so they get the flow's values, as
# in the grid stage.
set_layer_rc -layer M8 -resistance $pdn_m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $pdn_m9_resistance -capacitance 0
foreach layer {M8 M9} {
    puts "LAYER $layer resistance [[[ord::get_db_tech] findLayer $layer] getResistance]"
}

set_pdnsim_net_voltage -net VDD -voltage $::env(TEST_POWER_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

foreach net {VDD VSS} {
    puts "IR $net modelled"
    analyze_power_grid -net $net -vsrc $::env(TEST_POWER_SOURCES_$net)
}

# The specification's macro figure replaces the model for each macro whose
# chip enable the dump shows high.
set active 0
foreach macro $macros {
    set name [get_full_name $macro]
    lassign [get_property [get_pins $name/ce_in] activity] density duty origin
    if {$duty > 0 && $origin eq "vcd"} {
        set_pdnsim_inst_power -inst $name -power [expr {$::env(TEST_POWER_MACRO_MW) * 1e-3}]
        incr active
    }
}
if {$active > 0} {
    foreach net {VDD VSS} {
        puts "IR $net specified"
        analyze_power_grid -net $net -vsrc $::env(TEST_POWER_SOURCES_$net)
    }
}
puts "TEST_POWER done"
