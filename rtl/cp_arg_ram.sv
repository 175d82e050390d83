// ============================================================================
// cp_arg_ram.sv  Argument bank with BIST multiplexer
// ============================================================================

module cp_arg_ram (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scan_mode,

  // Mission access
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,

  // Memory BIST access
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wdata,

  output logic [127:0] rdata
);

  logic         sram_clk;
  logic         access;
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;

  // BIST multiplexer
  assign access     = bist_active ? bist_ce           : ce;
  assign sram_we    = bist_active ? bist_we           : we;
  assign sram_addr  = bist_active ? bist_addr         : addr;
  assign sram_wdata = bist_active ? {128{bist_wdata}} : wdata;

  // Scan test never writes the macro
  assign sram_ce = access & ~scan_mode;

  // Bank clock runs only in the cycles of an access
  cp_clock_gate u_sram_gate (
    .clk       (clk),
    .enable    (rst || sram_ce),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  fakeram_256x128 u_sram (
    .clk     (sram_clk),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (sram_wdata),
    .rd_out  (rdata)
  );

endmodule
