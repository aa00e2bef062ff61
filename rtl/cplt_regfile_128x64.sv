// Wrapper of one 128x64 two-port context register file with its memory BIST access and compare.
module cplt_regfile_128x64 (
  input  logic        clk,

  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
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
  logic        macro_wen;
  logic        macro_ren;
  logic [6:0]  macro_waddr;
  logic [6:0]  macro_raddr;
  logic [63:0] macro_wdata;

  // FUNCTIONAL OR BIST ACCESS
  // The BIST sweeps 256 words, so the upper half is dropped here and its reads are not compared.
  assign bist_in_range = !bist_addr[7];
  assign macro_wen     = bist_active ? (bist_ce & bist_we & bist_in_range) : we;
  assign macro_ren     = bist_active ? (bist_ce & !bist_we & bist_in_range) : re;
  assign macro_waddr   = bist_active ? bist_addr[6:0] : waddr;
  assign macro_raddr   = bist_active ? bist_addr[6:0] : raddr;
  assign macro_wdata   = bist_active ? {64{bist_data}} : wdata;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wmask_in  ({64{1'b1}}),
    .wdata_in  (macro_wdata),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

  // READ COMPARE
  always_ff @(posedge clk) begin
    bist_read_in_range <= bist_in_range;
    bist_fail          <= bist_check & bist_read_in_range & (rdata != {64{bist_expect}});
  end

endmodule
