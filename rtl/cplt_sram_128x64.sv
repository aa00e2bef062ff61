// Wrapper of one 128x64 parent table macro with its memory BIST access and compare.
module cplt_sram_128x64 (
  input  logic        clk,

  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        bist_in_range;
  logic        bist_read_in_range;
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  // FUNCTIONAL OR BIST ACCESS
  // The BIST sweeps 256 words, so the upper half is dropped here and its reads are not compared.
  assign bist_in_range = !bist_addr[7];
  assign macro_ce      = bist_active ? (bist_ce & bist_in_range) : ce;
  assign macro_we      = bist_active ? bist_we : we;
  assign macro_addr    = bist_active ? bist_addr[6:0] : addr;
  assign macro_wdata   = bist_active ? {64{bist_data}} : wdata;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // READ COMPARE
  always_ff @(posedge clk) begin
    bist_read_in_range <= bist_in_range;
    bist_fail          <= bist_check & bist_read_in_range & (rdata != {64{bist_expect}});
  end

endmodule
