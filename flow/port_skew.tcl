# ============================================================================
# port_skew.tcl  Clock arrival at the port registers, by interface and corner
# ============================================================================
# The port budgets count from the mean clock arrival at a clock's registers,
# and the specification holds every register on a port path within 5% of
# the period of that mean, at every corner and in every mode. These
# procedures measure it on the loaded design with the timer's present
# parasitics, so that the class is judged at the clock-tree and global-route
# stages before routing. Sourced by the stages; needs an SDC with the port
# delays read.

# Interfaces of the port budgets: {name clock ports}.
set port_interfaces {
    l2_in     core_clk {fetch_ready fill_valid fill_tag[*] fill_data[*]}
    l2_out    core_clk {fetch_valid fetch_addr[*] fetch_tag[*] fill_ready}
    argw_in   core_clk {argw_valid argw_addr[*] argw_fence[*] argw_data[*]}
    argw_out  core_clk {argw_ready}
    disp_in   core_clk {disp_ready}
    disp_out  core_clk {disp_valid disp_last disp_data[*]}
    reg_in    reg_clk  {reg_req reg_we reg_addr[*] reg_wdata[*]}
    reg_out   reg_clk  {reg_ack reg_rdata[*]}
    tap_in    tck      {tap_tms tap_tdi}
    tap_out   tck      {tap_tdo tap_tdo_en}
}

# Instances of the registers that one interface's ports reach.
proc port_registers {ports direction} {
    set pins [get_ports $ports]
    if {$direction eq "in"} {
        set ends [find_timing_paths -from $pins -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint]
        set property endpoint
    } else {
        set ends [find_timing_paths -to $pins -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 100000]
        set property startpoint
    }
    set names {}
    foreach end $ends {
        set pin [get_property $end $property]
        if {[get_property $pin is_port]} continue
        set inst [$pin instance]
        dict set names [get_full_name $inst] $inst
    }
    return [dict values $names]
}

# The clock gate above a register's clock pin, or the root port.
proc clock_gate_of {register} {
    set inst [sta::sta_to_db_inst $register]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { return "?" }
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "?" }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term; break }
        }
        if {$driver eq ""} { return "port [[lindex [$net getBTerms] 0] getName]" }
        set up [$driver getInst]
        set master [[$up getMaster] getName]
        if {[string match ICG* $master]} { return [$up getName] }
        set iterm ""
        foreach term [$up getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set iterm $term; break }
        }
        if {$iterm eq ""} { return [$up getName] }
    }
    return "?"
}

# Writes the report and returns the number of port registers over the limit
# at any corner.
proc report_port_skew {file {corners {slow fast}}} {
    global port_interfaces build_dir
    # The limit: 5% of the core_clk period (clocks, in the Timing section
    # of the specification).
    set port_skew_limit [expr {0.05 * [get_property [get_clocks core_clk] period]}]
    set arrivals [dict create]
    set means [dict create]
    foreach clock {core_clk reg_clk tck} {
        lassign [::clock_arrival::measure $clock] name pins mean
        dict for {pin corner_times} $pins {
            dict set arrivals [sta::get_full_name $pin] $corner_times
        }
        dict set means $clock $mean
    }
    set lines {}
    set over 0
    set worst {}
    lappend lines [format "Port-register clock arrival against the clock's mean (ps); limit +-%.1f for core_clk" $port_skew_limit]
    lappend lines [format "%-10s %-9s %-6s %6s %8s %8s %8s %6s" interface clock corner regs mean min max over]
    foreach {interface clock ports} $port_interfaces {
        set direction [expr {[string match *_in $interface] ? "in" : "out"}]
        set regs [port_registers $ports $direction]
        set limit [expr {$clock eq "core_clk" ? $port_skew_limit : 1e9}]
        foreach corner $corners {
            if {![dict exists $means $clock $corner]} continue
            set mean [sta::time_sta_ui [dict get $means $clock $corner]]
            set offsets {}
            foreach reg $regs {
                set key [get_full_name $reg]/CLK
                if {![dict exists $arrivals $key $corner]} continue
                set found [dict get $arrivals $key]
                set offset [expr {[sta::time_sta_ui [dict get $found $corner]] - $mean}]
                lappend offsets $offset
                if {abs($offset) > $limit} {
                    incr over
                    lappend worst [list $offset $corner $interface $reg]
                }
            }
            if {![llength $offsets]} continue
            set n [llength $offsets]
            lappend lines [format "%-10s %-9s %-6s %6d %8.1f %8.1f %8.1f %6d" $interface $clock $corner $n $mean \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
                [llength [lmap o $offsets { expr {abs($o) > $limit ? 1 : [continue]} }]]]
        }
    }
    # Spread under each clock gate that holds a port register
    lappend lines "" "Port registers by the clock gate above them (slow corner):"
    lappend lines [format "  %-48s %6s %8s %8s %6s" gate regs min max over]
    set gates [dict create]
    set limit $port_skew_limit
    set mean [sta::time_sta_ui [dict get $means core_clk slow]]
    foreach {interface clock ports} $port_interfaces {
        if {$clock ne "core_clk"} continue
        set direction [expr {[string match *_in $interface] ? "in" : "out"}]
        foreach reg [port_registers $ports $direction] {
            set key [get_full_name $reg]/CLK
            if {![dict exists $arrivals $key slow]} continue
            dict set gates [clock_gate_of $reg] $key [expr {[sta::time_sta_ui [dict get $arrivals $key slow]] - $mean}]
        }
    }
    dict for {gate members} $gates {
        set offsets [dict values $members]
        lappend lines [format "  %-48s %6d %8.1f %8.1f %6d" $gate [llength $offsets] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
            [llength [lmap o $offsets { expr {abs($o) > $limit ? 1 : [continue]} }]]]
    }

    lappend lines "" "Registers over the limit (worst 40), with the clock gate above each:"
    foreach entry [lrange [lsort -real -decreasing -index 0 [lmap e $worst { lreplace $e 0 0 [expr {abs([lindex $e 0])}] [lindex $e 0] }]] 0 39] {
        lassign $entry magnitude offset corner interface reg
        lappend lines [format "  %+7.1f %-5s %-9s %s  (%s)" $offset $corner $interface [get_full_name $reg] [clock_gate_of $reg]]
    }
    lappend lines "" "port registers over the limit: $over"
    file mkdir $build_dir/reports
    set out [open $build_dir/reports/$file w]
    puts $out [join $lines "\n"]
    close $out
    puts [join $lines "\n"]
    return $over
}
