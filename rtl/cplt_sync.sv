// Two-stage synchronizer for signals that come from another clock domain.
module cplt_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // The stages have no reset on purpose. They follow the other domain through a local reset, so a
  // handshake never sees a false idle partner and never reloads a word the partner is still taking.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
