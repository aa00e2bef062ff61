// Tag context in two register files, tags 0 to 127 in one and 128 to 255 in the other.
module cplt_context
  import cplt_pkg::*;
(
  input  logic                clk,

  input  logic                write,
  input  logic [TAG_BITS-1:0] write_tag,
  input  context_t            write_data,

  input  logic                read,
  input  logic [TAG_BITS-1:0] read_tag,
  output context_t            read_data,

  input  logic                bist_active,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_check,
  input  logic                bist_expect,
  output logic [1:0]          bist_fail
);

  logic        read_upper;
  logic [63:0] data_0;
  logic [63:0] data_1;

  cplt_regfile_128x64 u_context_0 (
    .clk         (clk),
    .we          (write & !write_tag[7]),
    .waddr       (write_tag[6:0]),
    .wdata       (write_data),
    .re          (read & !read_tag[7]),
    .raddr       (read_tag[6:0]),
    .rdata       (data_0),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[0])
  );

  cplt_regfile_128x64 u_context_1 (
    .clk         (clk),
    .we          (write & write_tag[7]),
    .waddr       (write_tag[6:0]),
    .wdata       (write_data),
    .re          (read & read_tag[7]),
    .raddr       (read_tag[6:0]),
    .rdata       (data_1),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1])
  );

  // READ SELECT
  always_ff @(posedge clk) begin
    if (read) begin
      read_upper <= read_tag[7];
    end
  end

  assign read_data = read_upper ? data_1 : data_0;

endmodule
