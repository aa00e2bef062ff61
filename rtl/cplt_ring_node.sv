// Register ring node with the configuration and status registers and their handshakes into the core.
module cplt_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        cfg_valid,
  output logic [1:0]  cfg_mrrs,
  output logic [1:0]  cfg_mps,
  output logic        cfg_bist_enable,
  input  logic [15:0] status_dropped,
  input  logic        core_idle,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_failed
);

  localparam logic [1:0]  CMD_WRITE    = 2'd1;
  localparam logic [1:0]  CMD_READ     = 2'd2;
  localparam logic [1:0]  CMD_RESPONSE = 2'd3;
  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_CONFIG  = 8'h01;
  localparam logic [7:0]  ADDR_DROPPED = 8'h02;
  localparam logic [7:0]  ADDR_STATUS  = 8'h03;
  localparam logic [15:0] BLOCK_ID     = 16'hC917;
  localparam logic [4:0]  CONFIG_RESET = 5'h0A;

  logic        expect_data;
  logic        access_here;     // the frame in flight is addressed to this node
  logic        access_write;
  logic [1:0]  header_cmd;
  logic [5:0]  header_hop;
  logic        header_for_node;
  logic        header_forward;
  logic [7:0]  access_addr;
  logic [15:0] access_value;
  logic [15:0] next_word;
  logic        config_write;
  logic [4:0]  config_value;
  logic        config_dirty;
  logic        config_wanted_sync;
  logic        config_start;
  logic        config_request;
  logic        config_request_sync;
  logic        config_acknowledge;
  logic        config_acknowledge_sync;
  logic [4:0]  config_held;
  logic [20:0] status_shadow;
  logic [20:0] status_snapshot;
  logic        config_wanted;
  logic        config_load;
  logic [4:0]  config_copy;

  // HEADER DECODE
  assign header_cmd      = ring_in_data[15:14];
  assign header_hop      = ring_in_data[13:8];
  assign header_forward  = (header_cmd == CMD_WRITE) || (header_cmd == CMD_READ);
  assign header_for_node = header_forward && (header_hop == 6'd0);

  // REGISTER ACCESS
  // The response header is already on ring_out_data while the data word arrives, so it gives the address.
  assign access_addr  = ring_out_data[7:0];
  assign config_write = ring_in_valid & expect_data & access_here & access_write & (access_addr == ADDR_CONFIG);

  always_comb begin
    case (access_addr)
      ADDR_ID:      access_value = BLOCK_ID;
      ADDR_CONFIG:  access_value = {11'd0, (access_write ? ring_in_data[4:0] : config_value)};
      ADDR_DROPPED: access_value = status_shadow[20:5];
      ADDR_STATUS:  access_value = {11'd0, status_shadow[4:0]};
      default:      access_value = 16'd0;
    endcase
  end

  // OUTPUT WORD
  always_comb begin
    next_word = ring_in_data;
    if (!expect_data) begin
      if (header_for_node) begin
        next_word = {CMD_RESPONSE, 6'd0, ring_in_data[7:0]};
      end else if (header_forward) begin
        next_word = {header_cmd, header_hop - 6'd1, ring_in_data[7:0]};
      end
    end else if (access_here) begin
      next_word = access_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= next_word;
  end

  // FRAME TRACKING
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_data  <= 1'b0;
      access_here  <= 1'b0;
      access_write <= 1'b0;
    end else if (ring_in_valid && !expect_data) begin
      expect_data  <= 1'b1;
      access_here  <= header_for_node;
      access_write <= header_cmd == CMD_WRITE;
    end else begin
      expect_data  <= 1'b0;
      access_here  <= 1'b0;
      access_write <= 1'b0;
    end
  end

  // CONFIG REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_value <= CONFIG_RESET;
    end else if (config_write) begin
      config_value <= ring_in_data[4:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_dirty <= 1'b0;
    end else begin
      config_dirty <= config_write | (config_dirty & !config_start);
    end
  end

  // CONFIG TO CORE
  // The core asks for CONFIG while its copy is invalid, so a ring reset alone never overwrites a
  // valid copy with the reset value.
  cplt_sync u_config_wanted_sync (
    .clk   (ring_clk),
    .d     (config_wanted),
    .q     (config_wanted_sync)
  );

  cplt_sync u_config_acknowledge_sync (
    .clk   (ring_clk),
    .d     (config_acknowledge),
    .q     (config_acknowledge_sync)
  );

  assign config_start = (config_dirty | config_wanted_sync) & !config_request & !config_acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
    end else if (config_start) begin
      config_request <= 1'b1;
    end else if (config_acknowledge_sync) begin
      config_request <= 1'b0;
    end
  end

  // The held word has no reset on purpose. A ring reset drops the request while the core may
  // still be sampling the word, so the word must stay as it was until the next transfer starts.
  always_ff @(posedge ring_clk) begin
    if (config_start) begin
      config_held <= config_value;
    end
  end

  // CONFIG COPY IN CORE
  cplt_sync u_config_request_sync (
    .clk   (core_clk),
    .d     (config_request),
    .q     (config_request_sync)
  );

  assign config_load = config_request_sync & !config_acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_acknowledge <= 1'b0;
      config_wanted      <= 1'b1;
      config_copy        <= CONFIG_RESET;
    end else begin
      config_acknowledge <= config_request_sync;
      if (config_load) begin
        config_wanted <= 1'b0;
        config_copy   <= config_held;
      end
    end
  end

  assign cfg_valid       = !config_wanted;
  assign cfg_mrrs        = config_copy[1:0];
  assign cfg_mps         = config_copy[3:2];
  assign cfg_bist_enable = config_copy[4];

  // STATUS TO RING
  assign status_snapshot = {status_dropped, bist_failed, bist_done, bist_running, core_idle, cfg_valid};

  cplt_snapshot #(
    .WIDTH (21)
  ) u_status_snapshot (
    .source_clk   (core_clk),
    .source_rst_n (core_rst_n),
    .source_data  (status_snapshot),
    .dest_clk     (ring_clk),
    .dest_rst_n   (ring_rst_n),
    .dest_data    (status_shadow)
  );

endmodule
