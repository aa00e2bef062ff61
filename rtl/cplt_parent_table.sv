// Parent read table: free slots, release state in flops and egress header fields in two macros.
module cplt_parent_table
  import cplt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // SLOT ALLOCATION
  output logic                   parent_available,
  output logic [PARENT_BITS-1:0] parent_candidate,
  input  logic                   parent_take,
  output logic                   all_free,
  output logic [NUM_PARENTS-1:0] open_map,
  output logic [NUM_PARENTS-1:0] freed_map,

  // TAGS ISSUED AND FREED
  input  logic                   issue_valid,
  input  logic [PARENT_BITS-1:0] issue_index,
  input  logic                   issue_last,
  input  logic                   release_free_valid,
  input  logic [PARENT_BITS-1:0] release_free_index,
  input  logic                   ingress_free_valid,
  input  logic [PARENT_BITS-1:0] ingress_free_index,
  input  logic                   sweep_free_valid,
  input  logic [PARENT_BITS-1:0] sweep_free_index,
  input  logic                   fail_free_valid,
  input  logic [PARENT_BITS-1:0] fail_free_index,

  // FAILED SUB-REQUESTS
  input  logic                   fail_valid,
  input  logic [PARENT_BITS-1:0] fail_index,
  input  logic [10:0]            fail_left,
  input  logic [2:0]             fail_status,
  input  logic [PARENT_BITS-1:0] ended_index,
  output logic                   ended_now,

  // FIRST PIECE OF A READ
  input  logic                   init_valid,
  input  logic [PARENT_BITS-1:0] init_index,
  input  logic [10:0]            init_release,
  input  logic [10:0]            init_left,
  input  logic [TAG_BITS-1:0]    init_head,
  input  parent_header_t         init_header,

  // RELEASE STATE UPDATE
  input  logic                   update_valid,
  input  logic [PARENT_BITS-1:0] update_index,
  input  logic [10:0]            update_release,
  input  logic [10:0]            update_left,
  input  logic [TAG_BITS-1:0]    update_head,
  input  logic                   update_head_valid,
  input  logic                   update_ended,

  // POSTED-WRITE STAMP
  input  logic                   stamp_valid,
  input  logic [PARENT_BITS-1:0] stamp_index,
  input  logic [15:0]            stamp_value,

  // READ PORTS
  input  logic [PARENT_BITS-1:0] forward_index,
  output logic [10:0]            forward_release,
  output logic [10:0]            forward_left,
  output logic [TAG_BITS-1:0]    forward_head,
  output logic                   forward_head_valid,
  output logic                   forward_ended,
  output logic                   forward_failed,
  output logic [10:0]            forward_fail_left,

  input  logic [PARENT_BITS-1:0] probe_index,
  output logic [10:0]            probe_release,
  output logic [10:0]            probe_left,
  output logic [TAG_BITS-1:0]    probe_head,
  output logic                   probe_head_valid,
  output logic                   probe_ended,
  output logic [15:0]            probe_stamp,
  output logic                   probe_failed,
  output logic [10:0]            probe_fail_left,
  output logic [2:0]             probe_fail_status,

  // HEADER FIELDS
  input  logic                   header_read,
  input  logic [PARENT_BITS-1:0] header_index,
  output logic                   header_granted,
  output parent_header_t         header_data,

  input  logic                   bist_active,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_check,
  input  logic                   bist_expect,
  output logic [1:0]             bist_fail
);

  logic [NUM_PARENTS-1:0] free_map;
  logic [PARENT_BITS-1:0] lowest_index;

  logic [10:0]            release_address [NUM_PARENTS];
  logic [10:0]            left            [NUM_PARENTS];
  logic [TAG_BITS-1:0]    head            [NUM_PARENTS];
  logic [NUM_PARENTS-1:0] head_valid;
  logic [NUM_PARENTS-1:0] ended;
  logic [15:0]            stamp           [NUM_PARENTS];
  logic [6:0]             tag_count       [NUM_PARENTS];   // up to 65 pieces of a 4 KB read at MRRS 64
  logic [NUM_PARENTS-1:0] last_issued;
  logic [NUM_PARENTS-1:0] done;
  logic [NUM_PARENTS-1:0] failed;
  logic [10:0]            failed_left     [NUM_PARENTS];
  logic [2:0]             failed_status   [NUM_PARENTS];
  logic [NUM_PARENTS-1:0] fail_take;

  logic                   macro_ce;
  logic                   macro_we;
  logic [6:0]             macro_addr;
  logic [127:0]           macro_wdata;
  logic [127:0]           macro_rdata;

  // FREE MAP
  // The candidate is registered, so a slot taken in one cycle is out of the candidate two cycles later; the splitter
  // never accepts in two consecutive cycles.
  // Two levels, 16 groups of 8, to keep the search short.
  always_comb begin
    logic [15:0] group_any;
    logic [3:0]  group;
    logic [2:0]  member;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_map[8 * g +: 8];
    end
    group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    member = '0;
    for (int m = 7; m >= 0; m--) begin
      if (free_map[8 * group + m]) begin
        member = 3'(m);
      end
    end
    lowest_index = {group, member};
  end

  assign parent_available = |free_map;
  assign all_free         = &free_map;
  assign open_map         = ~free_map;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map         <= '1;
      parent_candidate <= '0;
    end else begin
      for (int i = 0; i < NUM_PARENTS; i++) begin
        if (parent_take & (parent_candidate == PARENT_BITS'(i))) begin
          free_map[i] <= 1'b0;
        end else if (done[i]) begin
          free_map[i] <= 1'b1;
        end
      end
      parent_candidate <= lowest_index;
    end
  end

  // TAG COUNT
  // A slot is freed once the splitter has issued the last piece, every tag of the read is free again and the read
  // has been released or ended, so a late completion of an old tag can never land in a new read on the slot.
  always_comb begin
    for (int i = 0; i < NUM_PARENTS; i++) begin
      done[i] = !free_map[i] & last_issued[i] & (tag_count[i] == 7'd0) & (ended[i] | (left[i] == 11'd0));
    end
  end

  assign freed_map = done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_issued <= '0;
    end else begin
      for (int i = 0; i < NUM_PARENTS; i++) begin
        if (issue_valid & (issue_index == PARENT_BITS'(i)) & issue_last) begin
          last_issued[i] <= 1'b1;
        end else if (done[i]) begin
          last_issued[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_PARENTS; i++) begin
      logic [6:0] count;
      count = tag_count[i];
      if (init_valid & (init_index == PARENT_BITS'(i))) begin
        count = '0;
      end
      count = count + {6'b0, issue_valid & (issue_index == PARENT_BITS'(i))}
                    - {6'b0, release_free_valid & (release_free_index == PARENT_BITS'(i))}
                    - {6'b0, ingress_free_valid & (ingress_free_index == PARENT_BITS'(i))}
                    - {6'b0, sweep_free_valid & (sweep_free_index == PARENT_BITS'(i))}
                    - {6'b0, fail_free_valid & (fail_free_index == PARENT_BITS'(i))};
      tag_count[i] <= count;
    end
  end

  // FAIL RECORD
  // The earliest failed sub-request of a read decides, which is the one with the most dwords left after its start.
  always_comb begin
    for (int i = 0; i < NUM_PARENTS; i++) begin
      fail_take[i] = fail_valid & (fail_index == PARENT_BITS'(i)) & (!failed[i] | (fail_left > failed_left[i]))
                     & !(init_valid & (init_index == PARENT_BITS'(i)));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_PARENTS; i++) begin
      if (init_valid & (init_index == PARENT_BITS'(i))) begin
        failed[i] <= 1'b0;
      end else if (fail_take[i]) begin
        failed[i] <= 1'b1;
      end
    end
  end

  assign ended_now = ended[ended_index];

  // RELEASE STATE
  // Each entry's fields are clock-gated by group, so they need no hold multiplexers.
  for (genvar i = 0; i < NUM_PARENTS; i++) begin : g_entry
    logic        init_hit;
    logic        update_hit;
    logic        release_clock;
    logic        stamp_clock;
    logic        fail_clock;
    logic [10:0] entry_release;
    logic [10:0] entry_left;
    logic [7:0]  entry_head;
    logic [15:0] entry_stamp;
    logic [10:0] entry_fail_left;
    logic [2:0]  entry_fail_status;

    assign init_hit   = init_valid & (init_index == PARENT_BITS'(i));
    assign update_hit = update_valid & (update_index == PARENT_BITS'(i));

    cplt_clock_gate u_release_gate (
      .clk       (clk),
      .enable    (init_hit | update_hit),
      .scan_en   (scan_en),
      .gated_clk (release_clock)
    );

    always_ff @(posedge release_clock) begin
      entry_release <= init_hit ? init_release : update_release;
      entry_left    <= init_hit ? init_left : update_left;
      entry_head    <= init_hit ? init_head : update_head;
    end

    cplt_clock_gate u_stamp_gate (
      .clk       (clk),
      .enable    (stamp_valid & (stamp_index == PARENT_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (stamp_clock)
    );

    always_ff @(posedge stamp_clock) begin
      entry_stamp <= stamp_value;
    end

    cplt_clock_gate u_fail_gate (
      .clk       (clk),
      .enable    (fail_take[i]),
      .scan_en   (scan_en),
      .gated_clk (fail_clock)
    );

    always_ff @(posedge fail_clock) begin
      entry_fail_left   <= fail_left;
      entry_fail_status <= fail_status;
    end

    assign release_address[i] = entry_release;
    assign left[i]            = entry_left;
    assign head[i]            = entry_head;
    assign stamp[i]           = entry_stamp;
    assign failed_left[i]     = entry_fail_left;
    assign failed_status[i]   = entry_fail_status;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      ended      <= '0;
    end else begin
      for (int i = 0; i < NUM_PARENTS; i++) begin
        if (init_valid & (init_index == PARENT_BITS'(i))) begin
          head_valid[i] <= 1'b1;
          ended[i]      <= 1'b0;
        end else if (update_valid & (update_index == PARENT_BITS'(i))) begin
          head_valid[i] <= update_head_valid;
          ended[i]      <= update_ended;
        end
      end
    end
  end

  // READ PORTS
  assign forward_release    = release_address[forward_index];
  assign forward_left       = left[forward_index];
  assign forward_head       = head[forward_index];
  assign forward_head_valid = head_valid[forward_index];
  assign forward_ended      = ended[forward_index];
  assign forward_failed     = failed[forward_index];
  assign forward_fail_left  = failed_left[forward_index];

  assign probe_release    = release_address[probe_index];
  assign probe_left       = left[probe_index];
  assign probe_head       = head[probe_index];
  assign probe_head_valid = head_valid[probe_index];
  assign probe_ended      = ended[probe_index];
  assign probe_stamp      = stamp[probe_index];
  assign probe_failed     = failed[probe_index];
  assign probe_fail_left  = failed_left[probe_index];
  assign probe_fail_status = failed_status[probe_index];


  // HEADER MACROS
  // The splitter writes a new read's fields ahead of any merge read in the same cycle.
  assign header_granted = header_read & !init_valid;
  assign macro_ce       = init_valid | header_read;
  assign macro_we       = init_valid;
  assign macro_addr     = init_valid ? init_index : header_index;
  assign macro_wdata    = init_header;
  assign header_data    = macro_rdata;

  cplt_sram_128x64 u_parent_lo (
    .clk         (clk),
    .ce          (macro_ce),
    .we          (macro_we),
    .addr        (macro_addr),
    .wdata       (macro_wdata[63:0]),
    .rdata       (macro_rdata[63:0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[0])
  );

  cplt_sram_128x64 u_parent_hi (
    .clk         (clk),
    .ce          (macro_ce),
    .we          (macro_we),
    .addr        (macro_addr),
    .wdata       (macro_wdata[127:64]),
    .rdata       (macro_rdata[127:64]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1])
  );

endmodule
