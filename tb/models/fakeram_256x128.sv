// ============================================================================
// fakeram_256x128.sv  Argument bank macro, simulation model
// ============================================================================

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [127:0] rd_out;
  input  logic [7:0]   addr_in;
  input  logic         we_in;
  input  logic [127:0] wd_in;
  input  logic         clk;
  input  logic         ce_in;

  localparam int FAULT_BIT = 77;

  logic [127:0] mem [0:255];
  logic [127:0] fault_mask;

  // --------------------------------------------------------------------------
  // Fault injection
  // --------------------------------------------------------------------------
  // +ram_fault=2,5,9 makes bit FAULT_BIT of every word read from the listed
  // macros stuck at 1. Banks 0 and 1 are macros 8 and 9, found from the
  // instance name u_arg_bank<n>, which a flattened netlist keeps.
  function automatic int macro_number(input string path);
    for (int index = 0; index + 11 <= path.len(); index++) begin
      if (path.substr(index, index + 9) == "u_arg_bank") begin
        return 8 + int'(path[index + 10]) - int'("0");
      end
    end
    return -1;
  endfunction

  function automatic bit listed(input string list, input int number);
    int value;
    bit digits;
    value = 0;
    digits = 1'b0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (digits && value == number) begin
          return 1'b1;
        end
        value = 0;
        digits = 1'b0;
      end else begin
        value = 10 * value + int'(list[index]) - int'("0");
        digits = 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string list;
    fault_mask = '0;
    if ($value$plusargs("ram_fault=%s", list)) begin
      fault_mask[FAULT_BIT] = listed(list, macro_number($sformatf("%m")));
    end
  end

  // --------------------------------------------------------------------------
  // Array
  // --------------------------------------------------------------------------
  // A read in a write cycle returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | fault_mask;
    end
  end

endmodule
