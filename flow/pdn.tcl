# ============================================================================
# pdn.tcl  Power grid from M1 rails to the M8 and M9 mesh
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
load_stage $build_dir/2_floorplan.odb "" slow

proc stripe {grid layer values args} {
    add_pdn_stripe -grid $grid -layer $layer \
        -width [dict get $values width] -spacing [dict get $values spacing] \
        -pitch [dict get $values pitch] -offset [dict get $values offset] {*}$args
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
stripe core M5 $pdn_m5
stripe core M6 $pdn_m6
stripe core M7 $pdn_m7
stripe core M8 $pdn_m8
stripe core M9 $pdn_m9

add_pdn_connect -grid core -layers {M1 M2} -cut_pitch $pdn_cut_pitch_m1_m2
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between these straps break the deck's cut
# spacing, so the cuts are spread to a fixed pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro. The core's M5 straps
# run over the macros and are dropped onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $fp_macro_halo $fp_macro_halo $fp_macro_halo $fp_macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The kit gives M8 and M9 no resistance, which the grid analysis refuses.
# The values are kept in the database for the later stages.
set_layer_rc -layer M8 -resistance $pdn_m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $pdn_m9_resistance -capacitance 0

write_stage 3_pdn
