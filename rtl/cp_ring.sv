// ============================================================================
// cp_ring.sv  Staging ring macro with BIST multiplexer
// ============================================================================

module cp_ring (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         wr_en,
  input  logic [5:0]   wr_slot,
  input  logic [255:0] wr_data,

  input  logic         rd_req,
  input  logic [5:0]   rd_slot,
  output logic         rd_grant,
  output logic [255:0] rd_data,

  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_wdata
);

  logic         clk_ring;
  logic         access;
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_wdata;

  // Access select, BIST over fill write over lane read
  always_comb begin
    if (bist_active) begin
      access     = bist_ce;
      sram_we    = bist_we;
      sram_addr  = bist_addr;
      sram_wdata = {256{bist_wdata}};
    end else begin
      access     = wr_en | rd_req;
      sram_we    = wr_en;
      sram_addr  = wr_en ? wr_slot : rd_slot;
      sram_wdata = wr_data;
    end
  end

  assign rd_grant = rd_req & ~wr_en & ~bist_active;

  // Scan test never writes the macro
  assign sram_ce = access & ~scan_mode;

  cp_clock_gate u_gate_ring (
    .clk       (clk),
    .enable    (rst | sram_ce),
    .scan_en   (scan_en),
    .gated_clk (clk_ring)
  );

  fakeram7_64x256 u_sram (
    .rd_out  (rd_data),
    .addr_in (sram_addr),
    .we_in   (sram_we),
    .wd_in   (sram_wdata),
    .clk     (clk_ring),
    .ce_in   (sram_ce)
  );

endmodule
