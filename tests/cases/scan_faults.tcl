# ============================================================================
# scan_faults.tcl  Faulty copies of the stitched scan chains
# ============================================================================
# SCAN_CASE names the fault. The copy of the database, the chain file to
# check it against, and the text that check_chains must report are written
# to SCAN_CASE_OUT with the endings .odb, .txt and .expect.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set case  $::env(SCAN_CASE)
set out   $::env(SCAN_CASE_OUT)

# ----------------------------------------------------------------------------
# Chains as listed
# ----------------------------------------------------------------------------
set header {}
set chains {}
set handle [open $::env(SCAN_CHAINS)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
        lappend header $line
        continue
    }
    dict set chains [lindex [split $line " "] 1] [split $line " "]
}
close $handle

proc element_inst {element} {
    global block
    set name [string range $element 2 end]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "scan case: $name is not in the database"
    }
    return $inst
}

proc chain_insts {port} {
    global chains
    return [lmap element [lrange [dict get $chains $port] 5 end] { element_inst $element }]
}

proc scan_pin {inst} {
    set pin [$inst findITerm SI]
    return [expr {$pin eq "NULL" ? [$inst findITerm D] : $pin}]
}

proc output_pin {inst} {
    set pin [$inst findITerm QN]
    return [expr {$pin eq "NULL" ? [$inst findITerm Q] : $pin}]
}

proc signal_inputs {inst} {
    set pins {}
    foreach pin [$inst getITerms] {
        if {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] eq "SIGNAL"} { lappend pins $pin }
    }
    return $pins
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

# Net behind an input port's buffer, where placement gave it one.
proc port_net {name} {
    global block
    set net [[$block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [llength [signal_inputs [[lindex $loads 0] getInst]]] == 1} {
        foreach pin [[[lindex $loads 0] getInst] getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} { return [$pin getNet] }
        }
    }
    return $net
}

# Input pin that the chain end drives: the chain side of the scan_mode gate
# behind scan_out, or the first repeater where there is no gate.
proc chain_tail {out_port} {
    global block
    set mode_net [port_net scan_mode]
    set net [[$block findBTerm $out_port] getNet]
    set tail ""
    while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        if {[string match AND2x* [[$inst getMaster] getName]]} {
            foreach pin $inputs {
                if {[$pin getNet] ne $mode_net} { return $pin }
            }
        }
        if {[llength $inputs] != 1} break
        set tail [lindex $inputs 0]
        set net [$tail getNet]
    }
    if {$tail eq ""} {
        error "scan case: no chain end found behind $out_port"
    }
    return $tail
}

proc other_input {gate tail} {
    foreach pin [signal_inputs $gate] {
        if {$pin ne $tail} { return $pin }
    }
    error "scan case: [$gate getName] has one input"
}

# Connects the elements in the given order between the chain's two ends.
proc rewire {port insts} {
    global block chains
    set old [chain_insts $port]
    set head [[scan_pin [lindex $old 0]] getNet]
    set tail [chain_tail [lindex [dict get $chains $port] 2]]
    set net $head
    foreach inst $insts {
        [scan_pin $inst] disconnect
        [scan_pin $inst] connect $net
        set net [[output_pin $inst] getNet]
    }
    $tail disconnect
    $tail connect $net
}

# First scan flop whose D a net reaches through repeaters.
proc flop_behind {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            if {[[$iterm getMTerm] getName] eq "D"} { return $inst }
            continue
        }
        set inputs 0
        set output ""
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$pin getIoType] eq "INPUT"} { incr inputs }
            if {[$pin getIoType] eq "OUTPUT"} { set output [$pin getNet] }
        }
        if {$inputs == 1 && $output ne "" && $output ne "NULL"} {
            set found [flop_behind $output]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc expect {text} {
    global out
    set file [open $out.expect w]
    puts $file $text
    close $file
}

set ports [lsort -dictionary [dict keys $chains]]
set chain_file $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
switch $case {
    bypass {
        # One flop in the middle of the first chain is skipped
        set port [lindex $ports 0]
        set insts [chain_insts $port]
        set middle [expr {[llength $insts] / 2}]
        set skipped [lindex $insts $middle]
        rewire $port [lreplace $insts $middle $middle]
        [scan_pin $skipped] disconnect
        expect "[string map {\\ {}} [$skipped getName]] is on no chain"
    }
    unbalanced {
        # The last flop of a shortest one-domain chain moves to the end of a
        # longest chain
        set single [lmap port $ports { expr {[string first , [lindex [dict get $chains $port] 4]] < 0 ? $port : [continue]} }]
        set by_length [lsort -integer -index 1 [lmap port $single { list $port [lindex [dict get $chains $port] 3] }]]
        set from [lindex $by_length 0 0]
        set to [lindex $by_length end 0]
        set moved [lindex [chain_insts $from] end]
        rewire $from [lrange [chain_insts $from] 0 end-1]
        rewire $to [concat [chain_insts $to] [list $moved]]
        expect "more than one flop apart"
    }
    missing_lockup {
        # The first lockup is taken out and its flops joined directly
        foreach port $ports {
            set insts [chain_insts $port]
            set index [lsearch -glob [lrange [dict get $chains $port] 5 end] L:*]
            if {$index >= 0} break
        }
        set lockup [lindex $insts $index]
        rewire $port [lreplace $insts $index $index]
        odb::dbInst_destroy $lockup
        expect "0 lockups from"
    }
    extra_lockup {
        # A lockup is put between two flops of one domain
        set port [lindex $ports 0]
        set insts [chain_insts $port]
        set before [lindex $insts 10]
        set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_case_lockup]
        $lockup setLocation {*}[$before getLocation]
        $lockup setPlacementStatus PLACED
        [$lockup findITerm CLK] connect [[$before findITerm CLK] getNet]
        [$lockup findITerm Q] connect [odb::dbNet_create $block scan_case_link]
        rewire $port [linsert $insts 11 $lockup]
        expect "lockup scan_case_lockup inside"
    }
    sync_end {
        # The first stage of the rst_core_n synchronizer ends its chain
        set stage [flop_behind [[$block findBTerm rst_core_n] getNet]]
        if {$stage eq ""} {
            error "scan case: no scan flop behind rst_core_n"
        }
        foreach port $ports {
            set insts [chain_insts $port]
            set index [lsearch -exact $insts $stage]
            if {$index >= 0} break
        }
        rewire $port [concat [lreplace $insts $index $index] [list $stage]]
        expect "ends on synchronizer first stage [string map {\\ {}} [$stage getName]]"
    }
    swapped_file {
        # Two neighbouring flops trade places in the chain file only
        set port [lindex $ports 0]
        set fields [dict get $chains $port]
        set first [lindex $fields 20]
        set fields [lreplace $fields 20 21 [lindex $fields 21] $first]
        dict set chains $port $fields
        set chain_file $out.txt
        expect "the chain file differs from the database on $port at element 15"
    }
    gate_tied {
        # The scan_mode gate of the second chain is opened by a tie cell
        set port [lindex $ports 1]
        set tail [chain_tail [lindex [dict get $chains $port] 2]]
        set gate [$tail getInst]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] scan_case_tie]
        $tie setLocation {*}[$gate getLocation]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block scan_case_high]
        [$tie findITerm H] connect $net
        set enable [other_input $gate $tail]
        $enable disconnect
        $enable connect $net
        expect "gate [$gate getName] takes its other input from scan_case_tie/H, not from scan_mode"
    }
    gate_scan_en {
        # The scan_mode gate of the third chain is opened by scan_en instead
        set port [lindex $ports 2]
        set tail [chain_tail [lindex [dict get $chains $port] 2]]
        set gate [$tail getInst]
        set enable [other_input $gate $tail]
        $enable disconnect
        $enable connect [port_net scan_en]
        expect "gate [$gate getName] takes its other input from scan_en, not from scan_mode"
    }
    gate_bypassed {
        # The fourth chain end drives its port buffer around the gate
        set port [lindex $ports 3]
        set out_port [lindex [dict get $chains $port] 2]
        set tail [chain_tail $out_port]
        set buffer [[net_driver [[$block findBTerm $out_port] getNet]] getInst]
        set input [lindex [signal_inputs $buffer] 0]
        $input disconnect
        $input connect [$tail getNet]
        expect "reaches $out_port through 0 AND gates, not through one scan_mode gate"
    }
    default {
        error "scan case: unknown case $case"
    }
}

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
write_db $out.odb
if {$chain_file eq "$out.txt"} {
    set file [open $out.txt w]
    puts $file [join $header "\n"]
    foreach port $ports { puts $file [join [dict get $chains $port] " "] }
    close $file
} else {
    file copy -force $chain_file $out.txt
}
