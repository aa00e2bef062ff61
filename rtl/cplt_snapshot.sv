// Free-running four-phase handshake that copies a status word into another clock domain.
module cplt_snapshot #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,

  input  logic             dest_clk,
  input  logic             dest_rst_n,
  output logic [WIDTH-1:0] dest_data
);

  logic             request;
  logic             request_sync;
  logic             request_seen;
  logic             acknowledge_sync;
  logic             start;
  logic             load;
  logic [WIDTH-1:0] held_data;

  // SOURCE SIDE
  cplt_sync u_acknowledge_sync (
    .clk   (source_clk),
    .d     (request_sync),
    .q     (acknowledge_sync)
  );

  assign start = !request & !acknowledge_sync;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // The held word has no reset on purpose. A source reset drops the request while the other side
  // may still be sampling the word, so the word must stay as it was until the next transfer starts.
  always_ff @(posedge source_clk) begin
    if (start) begin
      held_data <= source_data;
    end
  end

  // DESTINATION SIDE
  // The synchronized request itself is the acknowledge, which saves a destination cycle in each
  // phase. The word is taken one cycle later, while the source still holds it.
  cplt_sync u_request_sync (
    .clk   (dest_clk),
    .d     (request),
    .q     (request_sync)
  );

  assign load = request_sync & !request_seen;

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      dest_data <= '0;
    end else if (load) begin
      dest_data <= held_data;
    end
  end

endmodule
