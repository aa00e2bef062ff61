// Reset synchronizer with a two-stage release, asserted at once or on the next clock edge.
module cplt_reset_sync #(
  parameter bit ASSERT_ON_EDGE = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift and capture must not reset the chains, so test_mode holds the output released.
  if (ASSERT_ON_EDGE) begin : g_edge
    logic stage3;

    // One more register, without a reset, so that outputs gated by the reset and flops that no reset clears never
    // see it change between clock edges. The release then takes three edges.
    always_ff @(posedge clk) begin
      stage3 <= stage2;
    end

    assign rst_n_out = stage3 | test_mode;
  end else begin : g_direct
    assign rst_n_out = stage2 | test_mode;
  end

endmodule
