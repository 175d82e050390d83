# ============================================================================
# synth.tcl  Synthesis to a scan-mapped ASAP7 netlist
# ============================================================================

yosys -import
source [file join [file dirname [info script]] kit.tcl]

set top $::env(FLOW_TOP)
set design_files [exec $::env(PYTHON) -c {
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"]))
} $::env(FLOW_DESIGN)]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Yosys and ABC read plain Liberty, so the kit's compressed files are
# expanded into the build folder.
file mkdir $build_dir/lib
set libs {}
foreach source [concat [cell_libs SS $base_vt] [macro_libs]] {
    set target $build_dir/lib/[file rootname [file tail $source]].lib
    if {[file extension $source] eq ".gz"} {
        exec gzip -dc $source > $target
    } else {
        file copy -force $source $target
    }
    lappend libs $target
}
set seq_lib [lsearch -inline $libs *SEQ*]
set liberty_args [concat {*}[lmap lib $libs { list -liberty $lib }]]
set dont_use_args [concat {*}[lmap cell $synth_dont_use { list -dont_use $cell }]]

foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

proc count {pattern} {
    regexp {\d+} [tee -q -s result.string select -count {*}$pattern] number
    return $number
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
# The macros stay black boxes from their Liberty even where a simulation
# model is listed with the sources.
set slang_args [list --top $top --ignore-assertions]
foreach name $macro_masters {
    lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$design_files
setattr -unset init
hierarchy -check -top $top

# A register's own wire outranks the aliases that ports and assignments
# give it, so the flop keeps the RTL register's name.
setattr -set register_output 1 {t:$*dff*} {%co:+[Q]} w:* %i

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# State machines keep their RTL encoding, which keeps register names and
# eases the equivalence check.
synth -flatten -top $top -nofsm -noabc -run :fine

# Carries use a parallel prefix network, because the default ripple chain
# of a 32-bit counter alone is longer than the period at the slow corner.
synth -top $top -nofsm -noabc -extra-map +/choices/han-carlson.v -run fine:check
opt -purge

# Registers are named after the RTL signal they drive.
yosys rename -wire -suffix _reg {t:$_*FF*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set constr [open $build_dir/abc.constr w]
puts $constr "set_driving_cell $synth_driver"
puts $constr "set_load $synth_load"
close $constr
# The script balances the logic for depth before a delay-oriented mapping,
# which the default script leaves out.
abc -D $synth_period -script [file join [file dirname [info script]] abc_delay.script] \
    {*}$liberty_args {*}$dont_use_args -constr $build_dir/abc.constr
opt_clean -purge

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Every flop with a plain clock becomes its scan twin with the enable on
# scan_en and the scan input tied low. Chains are stitched after placement.
# The TAP group keeps its asynchronous-reset cells, which have no twin.
set plain_flops [split [string trim [tee -q -s result.string select -list t:$synth_flop]] "\n"]
chtype -map $synth_flop $synth_scan_flop
yosys cd $top
foreach cell $plain_flops {
    set name [string range $cell [string length $top/] end]
    connect -port $name SE $synth_scan_enable
    connect -port $name SI 1'b0
}
yosys cd ..

if {[llength $plain_flops] == 0 || [count {t:DFF* t:DLL* t:DHL*}] != [count t:$synth_async_flop]} {
    error "synth: flops other than $synth_scan_flop and $synth_async_flop remain"
}

# ----------------------------------------------------------------------------
# Clean-up
# ----------------------------------------------------------------------------
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf $synth_driver A Y
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
file mkdir $build_dir/reports
tee -q -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args

proc chip_area {args} {
    global liberty_args
    regexp {Chip area for module [^:]*: ([0-9.]+)} [tee -q -s result.string stat {*}$liberty_args {*}$args] -> area
    return $area
}
set macro_select [lmap name $macro_masters { string cat t:$name }]
set total_area [chip_area]
set macro_area [chip_area {*}$macro_select]

set cells [count t:*]
set buffers [count t:BUF*]
set summary [open $build_dir/reports/synth_summary.txt w]
puts $summary [format "%-28s %8d" "cells" $cells]
puts $summary [format "%-28s %8d" "cells without buffers" [expr {$cells - $buffers}]]
puts $summary [format "%-28s %8d" "buffers" $buffers]
puts $summary [format "%-28s %8d" "inverters" [count t:INV*]]
puts $summary [format "%-28s %8d" "flops" [count [list t:SDF* t:$synth_async_flop]]]
puts $summary [format "%-28s %8d" "scan flops" [count t:SDF*]]
puts $summary [format "%-28s %8d" "asynchronous flops" [count t:$synth_async_flop]]
puts $summary [format "%-28s %8d" "clock gates" [count t:ICG*]]
puts $summary [format "%-28s %8d" "macros" [count $macro_select]]
puts $summary [format "%-28s %8.1f" "cell area (um2)" [expr {$total_area - $macro_area}]]
puts $summary [format "%-28s %8.1f" "macro area (um2)" $macro_area]
close $summary

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
