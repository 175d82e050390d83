# ============================================================================
# image.tcl  Picture of the placed design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD)
read_db $build_dir/4_place.odb

# The supply straps and their pins would hide the cells, so they are
# dropped from this session's copy of the design before the picture is
# taken.
set block [ord::get_db_block]
set wires {}
set pins {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    lappend wires {*}[$net getSWires]
    foreach term [$net getBTerms] { lappend pins {*}[$term getBPins] }
}
foreach wire $wires { odb::dbSWire_destroy $wire }
foreach pin $pins { odb::dbBPin_destroy $pin }

# The detailed view draws the standard cells, which a picture this small
# would otherwise leave out.
save_image -width $place_image_width -display_option {{Misc/Detailed view} true} \
    $build_dir/reports/4_place.png
