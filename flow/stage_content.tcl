# ============================================================================
# stage_content.tcl  Content of one stage database, for comparing two builds
# ============================================================================
# Writes the database as DEF (instances and nets in database order, with
# places, connections and wires) and its global-route guides, net by net in
# database order. Two databases whose bytes differ can still hold the same
# design: OpenROAD numbers some of its own records in an order that can
# follow memory addresses (Run Record, section 2.15.3).
# STAGE_DB names the database, STAGE_OUT the path without extension.

if {[catch {
    read_db $::env(STAGE_DB)
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "no block in $::env(STAGE_DB)" }
    write_def $::env(STAGE_OUT).def
    set handle [open $::env(STAGE_OUT).guides w]
    set guides 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            puts $handle [format "%s %s %d %d %d %d" [$net getName] [[$guide getLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr guides
        }
    }
    close $handle
    puts "stage_content: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $guides guides"
} message]} {
    puts "stage_content: FAIL on $::env(STAGE_DB): $message"
    exit 1
}
