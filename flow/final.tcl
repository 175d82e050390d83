# ============================================================================
# final.tcl  Fill, supply connection, final database and checks
# ============================================================================

source [file join [file dirname [info script]] backend_common.tcl]
load_stage $build_dir/8_route.odb

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $final_fillers
check_placement -verbose
global_connect

if {![design_is_routed]} {
    error "final: some nets are not routed"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/final_grid_$net.txt
}

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so everything is written before it.
write_stage 9_final
write_def $build_dir/9_final.def
write_verilog -remove_cells [physical_only_masters] $build_dir/9_final.v

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
save_image -width $final_image_width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/reports/9_final.png

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
read_extracted $build_dir/9_final.spef
read_built_sdc
write_summary final
write_timing_reports final
