# ============================================================================
# handoff.tcl  Hand-off netlist and constraints of every mode
# ============================================================================

source [file join [file dirname [info script]] backend_common.tcl]

set checkpoint  $::env(FLOW_CHECKPOINT)
set handoff_dir $::env(HANDOFF_DIR)
set view        $::env(HANDOFF_VIEW)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
if {$view eq "netlist"} {
    read_db $checkpoint
    write_verilog -remove_cells [physical_only_masters] $handoff_dir/$views_library.v
    exit
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# Each mode gets a session of its own, since a second read_sdc would add to
# the first. The port budgets pick their reference pins on the propagated
# tree with the routed parasitics at both corners.
set ::clock_tree_built 1
load_stage $checkpoint
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $checkpoint].spef
}
read_sdc constraints/barrow_cp_$view.sdc
write_sdc -no_timestamp $handoff_dir/${views_library}_$view.sdc
