// ============================================================================
// fakeram7_64x256.sv  Staging ring macro, simulation model
// ============================================================================

module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [255:0] rd_out;
  input  logic [5:0]   addr_in;
  input  logic         we_in;
  input  logic [255:0] wd_in;
  input  logic         clk;
  input  logic         ce_in;

  localparam int FAULT_BIT = 141;

  logic [255:0] mem [0:63];
  logic [255:0] fault_mask;

  // --------------------------------------------------------------------------
  // Fault injection
  // --------------------------------------------------------------------------
  // +ram_fault=2,5,9 makes bit FAULT_BIT of every word read from the listed
  // macros stuck at 1. Rings are macros 0 to 7 by queue, found from the
  // instance name u_ring_q<n>, which a flattened netlist keeps.
  function automatic int macro_number(input string path);
    for (int index = 0; index + 9 <= path.len(); index++) begin
      if (path.substr(index, index + 7) == "u_ring_q") begin
        return int'(path[index + 8]) - int'("0");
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
