# ============================================================================
# gate_level.sh  Netlist and cell models for gate-level simulation
# ============================================================================
# Sourced by the netlist simulations. Each function prints its reason and
# returns 1 when it cannot do its work.

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# gate_netlist DESIGN TARGET [THREADS] copies a netlist (.v) or writes one
# from a database (.odb). Cells without signal pins (taps, fill, decaps)
# have no model and are left out of a written netlist.
gate_netlist() {
    local design=$1
    local target=$2
    local threads=${3:-1}

    if [ ! -f "$design" ]; then
        echo "no design at $design"
        return 1
    fi
    mkdir -p "$(dirname "$target")"
    if [[ "$design" != *.odb ]]; then
        cp "$design" "$target"
        return 0
    fi
    if ! command -v openroad > /dev/null; then
        echo "openroad not found"
        return 1
    fi
    cat > "$target.tcl" << EOF
read_db $design
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [\$inst getMaster] getName }]] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster \$master] getMTerms] {
        if {[\$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {\$signals == 0} { lappend physical \$master }
}
write_verilog -remove_cells \$physical $target
EOF
    if ! openroad -no_init -no_splash -exit -threads "$threads" "$target.tcl" > "$target.log" 2>&1; then
        tail -n 20 "$target.log"
        echo "netlist not written from $design"
        return 1
    fi
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# cell_models [--register-models] NETLIST FOLDER [DELAY_NS] writes one set of
# models for every threshold flavour that NETLIST uses. The kit models only
# the RVT cells. LVT and SLVT cells share their function, so run-time copies
# under the other names stand in for them.
cell_models() {
    local registers=0
    if [ "${1:-}" = "--register-models" ]; then
        registers=1
        shift
    fi
    local netlist=$1
    local folder=$2
    local delay=${3:-}
    local cell_dir="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"
    local models
    local flavours
    local flavour
    local model
    local edits

    models=$(ls "$cell_dir"/asap7sc7p5t_*_RVT_*.v 2> /dev/null)
    if [ -z "$models" ]; then
        echo "no cell models in $cell_dir"
        return 1
    fi
    flavours=$(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
    if [ -z "$flavours" ]; then
        echo "no kit cells in $netlist"
        return 1
    fi

    mkdir -p "$folder"
    for flavour in $flavours; do
        edits=(-e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g")
        # Flop and latch outputs change DELAY_NS after the edge. Clock gates
        # and buffers then settle before any data moves, as the tree ensures
        # on silicon, and the zero-delay netlist runs without races.
        if [ -n "$delay" ]; then
            edits+=(-e "s/^\(\s*\)buf (\(QN\?\),/\1buf #(${delay}) (\2,/")
        fi
        for model in $models; do
            if [ $registers -eq 1 ] && [[ "$model" == *_SEQ_* ]]; then
                register_models | sed "${edits[@]}" > "$folder/${flavour}_registers.v"
            else
                sed "${edits[@]}" "$model" > "$folder/${flavour}_$(basename "$model")"
            fi
        done
    done
    if [ -n "$delay" ] && [ $registers -eq 0 ] && ! grep -q "buf #(${delay}) (QN," "$folder"/*SEQ*.v; then
        echo "no flop output delay in the cell models"
        return 1
    fi
}

# ----------------------------------------------------------------------------
# Register models for Verilator
# ----------------------------------------------------------------------------
# With the kit's primitive tables, Verilator took 17 minutes to build the
# netlist and the top-level testbench failed in the power-up reset. These
# models of every cell in the kit's sequential file update with nonblocking
# assignments, as RTL flops do.
register_models() {
    local size
    for size in 1 2 3; do
        cat << EOF
module DFFHQNx${size}_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
module DFFLQNx${size}_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(negedge CLK) QN <= ~D;
endmodule
module DHLx${size}_ASAP7_75t_R (output reg Q, input D, CLK);
  always_latch if (CLK) Q <= D;
endmodule
module DLLx${size}_ASAP7_75t_R (output reg Q, input D, CLK);
  always_latch if (!CLK) Q <= D;
endmodule
EOF
    done
    for size in 1 2 3 4; do
        cat << EOF
module SDFHx${size}_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
module SDFLx${size}_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule
EOF
    done
    for size in 1 2 2p67DC 3 4DC 4 5 5p33DC 6p67DC 8DC; do
        cat << EOF
module ICGx${size}_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always_latch if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
    done
    # SETN wins over RESETN, as in the kit's table
    cat << 'EOF'
module DFFHQx4_ASAP7_75t_R (output reg Q, input D, CLK);
  always @(posedge CLK) Q <= D;
endmodule
module DFFLQx4_ASAP7_75t_R (output reg Q, input D, CLK);
  always @(negedge CLK) Q <= D;
endmodule
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
EOF
}
