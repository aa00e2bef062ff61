// March C- memory BIST controller that drives every macro wrapper at the core clock.
module cplt_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_request_async,
  input  logic        bist_enable,
  input  logic        core_idle,

  output logic        bist_claim,
  output logic        bist_active,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  input  logic [11:0] bist_fail,

  output logic        bist_running,
  output logic        bist_done,
  output logic        bist_failed,
  output logic [11:0] bist_fail_map,
  output logic        bist_refused
);

  // March C- elements: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic       request;
  logic       request_seen;
  logic       request_settled;
  logic       decide;
  logic [2:0] element;
  logic       element_down;
  logic       element_reads;
  logic       element_writes;
  logic       read_value;
  logic       address_end;
  logic       operation_read;
  logic       operation_last;
  logic       check_last;
  logic       fail_last;
  logic [2:0] next_element;
  logic       next_down;

  // REQUEST FROM THE TAP
  cplt_sync u_request_sync (
    .clk   (clk),
    .d     (bist_request_async),
    .q     (request)
  );

  // The core stops taking reads while the request is claimed, and a read taken in the last open
  // cycle shows in core_idle one cycle later, so the start is decided one cycle after the claim.
  assign bist_claim = request & !bist_refused;
  assign decide     = request_seen & !request_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen    <= 1'b0;
      request_settled <= 1'b0;
    end else begin
      request_seen    <= request;
      request_settled <= request_seen;
    end
  end

  // RUN STATE
  // A run holds the macros until the request falls, so the core only gets them back then.
  always_ff @(posedge clk) begin
    if (!rst_n || !request) begin
      bist_running <= 1'b0;
      bist_done    <= 1'b0;
      bist_refused <= 1'b0;
    end else if (decide) begin
      bist_running <= bist_enable & core_idle;
      bist_refused <= !(bist_enable & core_idle);
    end else if (fail_last) begin
      bist_running <= 1'b0;
      bist_done    <= 1'b1;
    end
  end

  assign bist_active = bist_running | bist_done;

  // ELEMENT DECODE
  assign element_down   = (element == 3'd3) || (element == 3'd4);
  assign element_reads  = element != 3'd0;
  assign element_writes = element != ELEMENT_LAST;
  assign read_value     = (element == 3'd2) || (element == 3'd4);
  assign address_end    = element_down ? (bist_addr == 8'h00) : (bist_addr == 8'hFF);
  assign operation_read = bist_ce & !bist_we;
  assign operation_last = operation_read & (element == ELEMENT_LAST) & address_end;
  assign next_element   = element + 3'd1;
  assign next_down      = (next_element == 3'd3) || (next_element == 3'd4);

  // ADDRESS AND OPERATION SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || !request) begin
      element   <= 3'd0;
      bist_ce   <= 1'b0;
      bist_we   <= 1'b0;
      bist_addr <= 8'h00;
      bist_data <= 1'b0;
    end else if (decide) begin
      bist_ce   <= bist_enable & core_idle;
      bist_we   <= 1'b1;
    end else if (bist_ce) begin
      if (operation_read && element_writes) begin
        bist_we   <= 1'b1;
        bist_data <= !read_value;
      end else if (!address_end) begin
        bist_we   <= !element_reads;
        bist_addr <= element_down ? bist_addr - 8'd1 : bist_addr + 8'd1;
      end else if (element != ELEMENT_LAST) begin
        element   <= next_element;
        bist_we   <= 1'b0;
        bist_addr <= next_down ? 8'hFF : 8'h00;
      end else begin
        bist_ce   <= 1'b0;
        bist_we   <= 1'b0;
      end
    end
  end

  // READ CHECK PIPELINE
  // The wrappers compare in the cycle after a read and register the result one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n || !request) begin
      bist_check  <= 1'b0;
      bist_expect <= 1'b0;
      check_last  <= 1'b0;
      fail_last   <= 1'b0;
    end else begin
      bist_check  <= operation_read;
      bist_expect <= read_value;
      check_last  <= operation_last;
      fail_last   <= check_last;
    end
  end

  // FAIL MAP
  always_ff @(posedge clk) begin
    if (!rst_n || !request) begin
      bist_fail_map <= 12'd0;
    end else if (bist_running) begin
      bist_fail_map <= bist_fail_map | bist_fail;
    end
  end

  assign bist_failed = |bist_fail_map;

endmodule
