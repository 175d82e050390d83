# ============================================================================
# wire_patches.tcl  Route corrections for markers that the router leaves
# ============================================================================
# Read by eco.tcl in its last pass. Each patch names one net, the route
# statements (DEF syntax, database units) to take out of it and to put in,
# the marker that it clears and a box in um around it. A patch applies only
# where the net holds every statement to take out, so a route that differs
# leaves the patch unused, which the ECO's summary says. The router's own
# check then runs over each applied patch's box.
#
# ring_q7_rd_out_142: run 12's detailed route ended after 64 iterations
# with one M2 spacing marker, 13 nm wide at (165.875, 42.498) um, between
# this net and the M2 obstruction of u_ring_q7.u_sram. The net leaves the
# macro's rd_out[142] pin on M4, drops to M3 at x = 165.789, jogs on M2 to
# the M3 track at x = 165.861, the last one before the macro's left edge at
# 165.888, and climbs past the macro's top on that track. The M2 landing of
# the via at the jog comes 13 nm from the obstruction, where 18 nm is the
# rule. The patch drops to M3 straight on the x = 165.861 track under the
# M4 wire and climbs from there: the M3 wire was already on that track, the
# M3 landing of VIA34 is no wider than the wire, and no other net uses the
# track between the two points. drt::check_drc over the box finds no marker
# on run 12's final database after the patch (and one before it).
set wire_patches {
    {
        name   ring_q7_rd_out_142
        net    {g_lane\[3\].u_lane.u_queue1.read_data\[142\]}
        marker {Metal Spacing, M2, net and u_ring_q7.u_sram}
        box    {164.0 40.0 168.0 58.0}
        remove {
            {M3 ( 165789 42108 ) VIA34}
            {M3 ( 165789 42108 ) ( * 42507 )}
            {M2 ( 165789 42507 ) ( 165861 * )}
            {M2 ( 165789 42507 ) VIA23}
            {M2 ( 165861 42507 ) VIA23}
            {M3 ( 165861 42507 ) ( * 49059 )}
        }
        add {
            {M3 ( 165861 42108 ) VIA34}
            {M3 ( 165861 42108 ) ( * 49059 )}
        }
    }
}
