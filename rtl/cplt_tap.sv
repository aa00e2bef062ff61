// IEEE 1149.1 test access port with the IDCODE, BIST and BYPASS data registers.
module cplt_tap (
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        test_mode,

  output logic        bist_request,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bist_refused,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [11:0] bist_fail_map
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0]  INSTRUCTION_IDCODE = 4'h1;
  localparam logic [3:0]  INSTRUCTION_BIST   = 4'h8;
  localparam logic [31:0] IDCODE_VALUE       = 32'h1C91_7001;

  tap_state_t  state;
  tap_state_t  next_state;
  logic        tap_rst_n;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic        select_idcode;
  logic        select_bist;
  logic [31:0] data_shift;
  logic [31:0] data_shifted;
  logic [14:0] bist_status;

  // TCK DOMAIN RESET
  cplt_reset_sync u_reset_sync (
    .clk       (tap_tck),
    .rst_n_in  (tap_trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // STATE MACHINE
  // An unknown state after power-up without tap_trst_n falls back to Test-Logic-Reset.
  always_comb begin
    next_state = TEST_LOGIC_RESET;
    case (state)
      TEST_LOGIC_RESET: next_state = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tap_tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  assign select_idcode = instruction == INSTRUCTION_IDCODE;
  assign select_bist   = instruction == INSTRUCTION_BIST;

  // DATA REGISTERS
  // One shift register serves all three. TDI enters at bit 31 for IDCODE, bit 15 for BIST
  // and bit 0 for BYPASS, and TDO always takes bit 0.
  always_comb begin
    data_shifted = {tap_tdi, data_shift[31:1]};
    if (select_bist) begin
      data_shifted[15] = tap_tdi;
    end else if (!select_idcode) begin
      data_shifted[0] = tap_tdi;
    end
  end

  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= IDCODE_VALUE;
      end else if (select_bist) begin
        data_shift <= {17'd0, bist_status};
      end else begin
        data_shift <= 32'd0;
      end
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // BIST REQUEST
  // Loaded on the falling edge in Update-DR and cleared on the falling edge in Test-Logic-Reset, as IEEE 1149.1
  // updates a register's parallel output. tap_trst_n clears the request directly as well, so a TAP reset stops
  // BIST with tap_tck stopped.
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      bist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && select_bist) begin
      bist_request <= data_shift[0];
    end
  end

  // BIST STATUS FROM CORE
  cplt_snapshot #(
    .WIDTH (15)
  ) u_status_snapshot (
    .source_clk   (core_clk),
    .source_rst_n (core_rst_n),
    .source_data  ({bist_refused, bist_running, bist_done, bist_fail_map}),
    .dest_clk     (tap_tck),
    .dest_rst_n   (tap_rst_n),
    .dest_data    (bist_status)
  );

  // TEST DATA OUT
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= data_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
