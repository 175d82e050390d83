# ============================================================================
# views.tcl  Hand-off views of the routed block
# ============================================================================

source [file join [file dirname [info script]] backend_common.tcl]

# One session for the abstract, netlist, SPEF and SDC, and one for each
# corner's Liberty model, since a session with several corners loaded gives
# the fast model the slow clock-to-output.
set view $::env(FLOW_VIEW)
set checkpoint $::env(FLOW_CHECKPOINT)
set spef [file rootname $checkpoint].spef
set views_dir $build_dir/views
file mkdir $views_dir
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Abstract, netlist, parasitics and constraints
# ----------------------------------------------------------------------------
if {$view eq "abstract"} {
    load_stage $checkpoint "" slow
    read_spef $spef
    read_sdc constraints/barrow_cp_$views_mode.sdc

    write_abstract_lef -bloat_occupied_layers $views_dir/$views_library.lef
    write_verilog -remove_cells [physical_only_masters] $views_dir/$views_library.v
    file copy -force $spef $views_dir/$views_library.spef
    write_sdc -no_timestamp $views_dir/$views_library.sdc
    exit
}

# ----------------------------------------------------------------------------
# Liberty model of one corner
# ----------------------------------------------------------------------------
set kit_corner [dict get {slow SS typical TT fast FF} $view]
read_db $checkpoint
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs $kit_corner $repair_vts] [macro_libs]] {
    read_liberty $lib
}
source $platform_dir/setRC.tcl
read_spef $spef

# write_timing_model counts a port's driving cell into every arc, and the
# top level adds its own driver again. The model is therefore taken from the
# hand-off SDC without its set_driving_cell lines.
set source [open $views_dir/$views_library.sdc]
set kept {}
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" $line]} { lappend kept $line }
}
close $source
set model_sdc $build_dir/views/model_$view.sdc
set target [open $model_sdc w]
puts $target [join $kept "\n"]
close $target
read_sdc $model_sdc

write_timing_model -library_name ${views_library}_$view -cell_name $views_library \
    $views_dir/${views_library}_$view.lib
file delete $model_sdc
