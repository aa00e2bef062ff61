// Wrapper of one 256x256 buffer macro with its memory BIST access and compare.
module cplt_sram_256x256 (
  input  logic         clk,

  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata;

  // FUNCTIONAL OR BIST ACCESS
  assign macro_ce    = bist_active ? bist_ce : ce;
  assign macro_we    = bist_active ? bist_we : we;
  assign macro_addr  = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? {256{bist_data}} : wdata;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // READ COMPARE
  always_ff @(posedge clk) begin
    bist_fail <= bist_check & (rdata != {256{bist_expect}});
  end

endmodule
