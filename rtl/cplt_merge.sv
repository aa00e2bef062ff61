// Merge and egress: head check, release in address order, posted-write order and tag and parent frees.
module cplt_merge
  import cplt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             cfg_mps,

  // GPU PORT
  output logic                   cpl_out_valid,
  output logic                   cpl_out_sop,
  output logic                   cpl_out_eop,
  output logic [95:0]            cpl_out_hdr,
  output logic [511:0]           cpl_out_data,
  input  logic                   cpl_out_credit,
  output logic                   cpl_out_active,
  input  logic [15:0]            cpl_out_pw_seq,
  output logic                   cpl_out_pw_query_valid,
  output logic [15:0]            cpl_out_pw_query_rid,
  output logic [15:0]            cpl_out_pw_query_seq,
  input  logic                   cpl_out_pw_query_busy,

  // FORWARD COPY AND INGRESS EVENTS
  input  logic                   forward_valid,
  input  logic [511:0]           forward_data,
  input  forward_meta_t          forward_meta,
  input  logic                   query_request,
  input  logic [15:0]            query_requester_id,
  output logic [15:0]            stamp_sample,
  input  logic                   wake_valid,
  input  logic [PARENT_BITS-1:0] wake_parent,
  input  logic                   link_valid,
  input  logic [PARENT_BITS-1:0] link_parent,

  // PARENT TABLE
  input  logic [NUM_PARENTS-1:0] parent_open,
  input  logic [NUM_PARENTS-1:0] parent_freed,
  input  logic                   fail_valid,
  input  logic [TAG_BITS-1:0]    fail_tag,
  input  logic [PARENT_BITS-1:0] fail_index,
  input  logic                   parent_init_valid,
  input  logic [PARENT_BITS-1:0] parent_init_index,
  output logic [PARENT_BITS-1:0] parent_forward_index,
  input  logic [10:0]            parent_forward_release,
  input  logic [10:0]            parent_forward_left,
  input  logic [TAG_BITS-1:0]    parent_forward_head,
  input  logic                   parent_forward_head_valid,
  input  logic                   parent_forward_ended,
  input  logic                   parent_forward_failed,
  input  logic [10:0]            parent_forward_fail_left,
  output logic [PARENT_BITS-1:0] parent_probe_index,
  input  logic [10:0]            parent_probe_release,
  input  logic [10:0]            parent_probe_left,
  input  logic [TAG_BITS-1:0]    parent_probe_head,
  input  logic                   parent_probe_head_valid,
  input  logic                   parent_probe_ended,
  input  logic [15:0]            parent_probe_stamp,
  input  logic                   parent_probe_failed,
  input  logic [10:0]            parent_probe_fail_left,
  input  logic [2:0]             parent_probe_fail_status,
  output logic                   parent_update_valid,
  output logic [PARENT_BITS-1:0] parent_update_index,
  output logic [10:0]            parent_update_release,
  output logic [10:0]            parent_update_left,
  output logic [TAG_BITS-1:0]    parent_update_head,
  output logic                   parent_update_head_valid,
  output logic                   parent_update_ended,
  output logic                   header_read,
  output logic [PARENT_BITS-1:0] header_index,
  input  logic                   header_granted,
  input  parent_header_t         header_data,

  // TAG STATE
  output logic [TAG_BITS-1:0]    probe_tag,
  input  logic [3:0]             probe_present,
  input  logic [3:0]             probe_poisoned,
  input  logic [1:0]             probe_last_line,
  input  logic [TAG_BITS-1:0]    probe_next_tag,
  input  logic                   probe_next_valid,
  input  logic                   probe_is_last,
  output logic                   present_valid,
  output logic [TAG_BITS-1:0]    present_tag,
  output logic [1:0]             present_line,
  output logic                   present_poisoned,
  output logic                   tag_free_valid,
  output logic [TAG_BITS-1:0]    tag_free_tag,
  output logic [PARENT_BITS-1:0] tag_free_parent,
  output logic                   failing_valid,
  output logic [TAG_BITS-1:0]    failing_tag,
  output logic                   fail_free_valid,
  output logic [TAG_BITS-1:0]    fail_free_tag,
  output logic [PARENT_BITS-1:0] fail_free_parent,
  output logic                   sweep_start,
  input  logic                   sweep_busy,
  output logic [PARENT_BITS-1:0] sweep_parent,

  // BUFFER READ
  output logic                   read_valid,
  output logic [1:0]             read_bank,
  output logic [TAG_BITS-1:0]    read_row,
  input  logic                   read_accept,
  input  logic                   read_data_valid,
  input  logic [511:0]           read_data,

  output logic                   idle
);

  localparam logic [1:0] ACTION_NONE   = 2'd0;
  localparam logic [1:0] ACTION_PACKET = 2'd1;
  localparam logic [1:0] ACTION_ERROR  = 2'd2;
  localparam logic [1:0] ACTION_FREE   = 2'd3;

  localparam int PROBE_STAGES = 7;
  localparam int QUEUE_DEPTH  = 4;
  localparam int STAGE_DEPTH  = 4;

  typedef struct packed {
    logic [1:0]             action;
    logic [PARENT_BITS-1:0] parent;
    logic [10:0]            release_address;
    logic [10:0]            left;
    logic [TAG_BITS-1:0]    head;
    logic                   head_valid;
    logic                   ended;
    logic [15:0]            stamp;
    logic                   failed;
    logic [10:0]            fail_left;
    logic [6:0]             dwords;
    logic [2:0]             lines;
    logic                   finish;
    logic                   poisoned;
    logic [TAG_BITS-1:0]    next_tag;
    logic                   next_valid;
    logic                   is_last;
    logic [2:0]             status;
    logic                   need_query;
    logic                   queried;
    logic [3:0]             present;
    logic [3:0]             present_poisoned;
    logic [1:0]             last_line;
    requester_t             header;
  } probe_t;

  typedef struct packed {
    logic [1:0]             action;
    logic [2:0]             lines;
    logic [TAG_BITS-1:0]    tag;
    logic [1:0]             first_line;
    logic [95:0]            header;
    logic                   free_tag;
    logic [PARENT_BITS-1:0] parent;
  } descriptor_t;

  // PORT REGISTERS
  logic        active;
  logic        credit_in;
  logic        busy_in;
  logic [15:0] pw_seq;
  logic [5:0]  credits;
  logic [2:0]  credits_used;

  // QUERY PORT
  logic        query_from_probe;
  logic        query_take_ingress;
  logic        query_take_probe;
  logic        probe_turn;
  logic        query_valid;
  logic        query_probe;
  logic        answer_wait_valid;
  logic        answer_wait_probe;
  logic        answer_ingress;
  logic        answer_probe;

  // FORWARD PATH
  logic                   repeat_valid;
  logic [511:0]           repeat_data;
  forward_meta_t          repeat_meta;
  logic                   repeat_clock;
  logic [1:0]             mps_code;
  logic [6:0]             mps_dwords;
  logic [6:0]             to_boundary;
  logic [6:0]             to_end;
  logic [6:0]             cut_dwords;
  logic [10:0]            cut_end;
  logic [7:0]             cut_span;
  logic                   head_valid_now;
  logic                   forward_bypass;

  logic                   candidate_valid;
  logic [511:0]           candidate_data;
  forward_meta_t          candidate_meta;
  logic                   candidate_clock;
  logic [6:0]             candidate_dwords;
  logic [2:0]             candidate_lines;
  logic                   candidate_finish;
  logic [10:0]            candidate_release;
  logic [10:0]            candidate_left;
  logic                   candidate_head_valid;
  logic                   candidate_ended;
  logic                   candidate_failed;
  logic [10:0]            candidate_fail_left;
  logic                   stream_clear;

  logic                   continuation;
  logic                   candidate;
  logic                   at_head;
  logic                   order_clear;
  logic                   egress_free;
  logic                   cut_through;
  logic [2:0]             cut_left;
  logic                   cut_free_tag;
  logic [TAG_BITS-1:0]    cut_tag;
  logic [PARENT_BITS-1:0] cut_parent;

  // PROBES
  logic [NUM_PARENTS-1:0] pending;
  logic [NUM_PARENTS-1:0] pending_set;
  logic [NUM_PARENTS-1:0] pending_clear;
  logic [NUM_PARENTS-1:0] upper_mask;
  logic [PARENT_BITS-1:0] last_pick;
  logic                   pick_valid;
  logic [PARENT_BITS-1:0] pick;
  logic                   stage_valid [PROBE_STAGES + 1];
  logic                   stage_stale [PROBE_STAGES + 1];
  logic                   stale_now   [PROBE_STAGES + 1];
  probe_t                 stage       [PROBE_STAGES + 1];
  logic [PARENT_BITS-1:0] select_parent;
  logic                   select_valid;
  probe_t                 probe_now;
  logic                   probe_retry_read;
  logic                   probe_retry_query;
  logic                   probe_retry_commit;
  logic [1:0]             release_line;
  logic [2:0]             lines_to_boundary;
  logic [2:0]             lines_in_piece;
  logic [2:0]             line_limit;
  logic [2:0]             present_run;
  logic [7:0]             probe_span;
  logic                   probe_ready;
  probe_t                 stage_read;
  probe_t                 stage_next_3;
  logic                   commit_done;
  logic                   probe_commit;
  probe_t                 commit;

  // DECISION
  logic                   decide_forward;
  logic                   pend_forward;
  logic                   pend_commit;
  logic [TAG_BITS-1:0]    head_after;
  logic                   head_valid_after;
  logic [10:0]            release_after;
  logic [10:0]            left_after;
  logic                   ended_after;
  logic [95:0]            cut_header;

  // DESCRIPTORS AND STAGING
  descriptor_t            queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_failed;
  logic                   failed_valid;
  logic [TAG_BITS-1:0]    failed_tag;
  logic [PARENT_BITS-1:0] failed_parent;
  logic [QUEUE_DEPTH-1:0] failed_match;
  logic [QUEUE_DEPTH-1:0] failed_hit;
  logic                   failed_freed;
  logic                   queue_clock [QUEUE_DEPTH];
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [2:0]             queue_count;
  logic [2:0]             queue_issued;
  logic                   enqueue;
  descriptor_t            enqueue_entry;
  logic                   dequeue;
  descriptor_t            issue_entry;
  logic [1:0]             issue_index;
  logic [2:0]             issue_line;
  logic                   issue_pending;
  logic                   issue_skip;
  logic [2:0]             staging_used;
  logic [511:0]           staging [STAGE_DEPTH];
  logic                   staging_clock [STAGE_DEPTH];
  logic [1:0]             staging_write;
  logic [1:0]             staging_read;
  logic [2:0]             staging_filled;
  descriptor_t            send_entry;
  logic                   send_active;
  logic [2:0]             send_beat;
  logic                   send_start;
  logic                   send_beat_now;
  logic                   send_last;
  logic                   send_free_only;

  // EGRESS OUTPUT
  logic                   out_load;
  logic                   out_valid;
  logic                   out_clock;
  logic                   out_sop_next;
  logic                   out_eop_next;
  logic                   out_from_staging;
  logic                   free_tag_next;
  logic [TAG_BITS-1:0]    free_tag_index_next;
  logic [PARENT_BITS-1:0] free_parent_index_next;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      credit_in <= 1'b0;
      busy_in   <= 1'b0;
      pw_seq    <= '0;
    end else begin
      active    <= 1'b1;
      credit_in <= cpl_out_credit & active;
      busy_in   <= cpl_out_pw_query_busy;
      pw_seq    <= cpl_out_pw_seq;
    end
  end

  assign cpl_out_active = active & rst_n;
  assign stamp_sample   = pw_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + {5'b0, credit_in} - {3'b0, credits_used};
    end
  end

  // QUERY PORT
  // Arriving completions query in cycle 3 so that the answer meets the head check. When a probe asks in the same
  // cycle the two take turns, so a stream of arrivals cannot starve a parent that waits in the buffer.
  assign query_from_probe   = stage_valid[4] & !stage_stale[4] & stage[4].need_query;
  assign query_take_ingress = query_request & !(query_from_probe & probe_turn);
  assign query_take_probe   = query_from_probe & !query_take_ingress;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_turn        <= 1'b0;
      query_valid       <= 1'b0;
      query_probe       <= 1'b0;
      answer_wait_valid <= 1'b0;
      answer_wait_probe <= 1'b0;
      answer_ingress    <= 1'b0;
      answer_probe      <= 1'b0;
    end else begin
      if (query_request & query_from_probe) begin
        probe_turn <= !probe_turn;
      end
      query_valid       <= query_take_ingress | query_take_probe;
      query_probe       <= query_take_probe;
      answer_wait_valid <= query_valid;
      answer_wait_probe <= query_probe;
      answer_ingress    <= answer_wait_valid & !answer_wait_probe;
      answer_probe      <= answer_wait_valid & answer_wait_probe;
    end
  end

  always_ff @(posedge clk) begin
    if (query_take_ingress) begin
      cpl_out_pw_query_rid <= query_requester_id;
      cpl_out_pw_query_seq <= pw_seq;
    end else if (query_take_probe) begin
      cpl_out_pw_query_rid <= stage[4].header.requester_id;
      cpl_out_pw_query_seq <= stage[4].stamp;
    end
  end

  assign cpl_out_pw_query_valid = query_valid & rst_n;

  // FORWARD REPEATER
  cplt_clock_gate u_repeat_gate (
    .clk       (clk),
    .enable    (forward_valid),
    .scan_en   (scan_en),
    .gated_clk (repeat_clock)
  );

  always_ff @(posedge repeat_clock) begin
    repeat_data <= forward_data;
    repeat_meta <= forward_meta;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_valid <= 1'b0;
    end else begin
      repeat_valid <= forward_valid;
    end
  end

  // CUT OF THE PACKET
  // A cut-through completion carries the rest of the streaming ingress completion up to the next MPS boundary.
  // The MPS decode is registered, because the configuration only changes through a slow handshake.
  always_ff @(posedge clk) begin
    mps_code   <= cfg_mps;
    mps_dwords <= (cfg_mps == 2'd0) ? 7'd16 : (cfg_mps == 2'd1) ? 7'd32 : 7'd64;
  end
  assign to_boundary = mps_dwords - (7'(repeat_meta.address[5:0]) & (mps_dwords - 7'd1));
  assign to_end      = 7'(repeat_meta.completion_end - repeat_meta.address);
  assign cut_dwords  = (to_end < to_boundary) ? to_end : to_boundary;
  assign cut_end     = repeat_meta.address + {4'b0, cut_dwords};
  assign cut_span    = {4'b0, repeat_meta.address[3:0]} + {1'b0, cut_dwords} + 8'd15;

  assign parent_forward_index = repeat_meta.parent;
  assign forward_bypass       = parent_update_valid & (parent_update_index == repeat_meta.parent);
  assign head_valid_now       = forward_bypass ? parent_update_head_valid : parent_forward_head_valid;

  cplt_clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (repeat_valid),
    .scan_en   (scan_en),
    .gated_clk (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    candidate_data       <= repeat_data;
    candidate_meta       <= repeat_meta;
    candidate_dwords     <= cut_dwords;
    candidate_lines      <= cut_span[6:4];
    candidate_finish     <= cut_end == repeat_meta.piece_end;
    candidate_release    <= forward_bypass ? parent_update_release : parent_forward_release;
    candidate_left       <= forward_bypass ? parent_update_left : parent_forward_left;
    candidate_head_valid <= head_valid_now;
    candidate_ended      <= forward_bypass ? parent_update_ended : parent_forward_ended;
    candidate_failed     <= parent_forward_failed;
    candidate_fail_left  <= parent_forward_fail_left;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= repeat_valid;
    end
  end

  // HEAD CHECK
  // Lines of one ingress completion arrive in consecutive cycles, so the beats after the first follow the
  // decision without one of their own.
  assign continuation = candidate_valid & (cut_left != 3'd0);
  assign candidate    = candidate_valid & (cut_left == 3'd0);
  assign at_head      = candidate & (candidate_meta.address == candidate_release) & candidate_head_valid & !candidate_ended;
  assign order_clear  = candidate_meta.first ? (candidate_meta.relaxed | (answer_ingress & !busy_in)) : stream_clear;
  assign egress_free  = (queue_count == 3'd0) & !send_active;
  assign cut_through  = at_head & order_clear & egress_free & active & (credits >= {3'b0, candidate_lines})
                        & !(candidate_failed & (candidate_left - {4'b0, candidate_dwords} < candidate_fail_left));

  always_ff @(posedge clk) begin
    if (candidate_valid & candidate_meta.first) begin
      stream_clear <= order_clear;
    end
  end

  // The buffer path may only take a line whose copy has passed the head check, so the present bit is set here.
  assign present_valid    = candidate & !cut_through & !candidate_ended;
  assign present_tag      = candidate_meta.tag;
  assign present_line     = candidate_meta.address[5:4];
  assign present_poisoned = candidate_meta.poisoned;

  assign pend_forward = candidate & !cut_through & (candidate_meta.address == candidate_release) & !candidate_ended
                        | cut_through & candidate_finish & !candidate_meta.is_last;

  assign cut_header = completion_header({3'b0, candidate_dwords}, 3'd0, candidate_meta.poisoned,
                                        {candidate_left[9:0], 2'b00}, {candidate_meta.address[4:0], 2'b00},
                                        candidate_meta.requester_tag, candidate_meta.requester_id,
                                        candidate_meta.attr, candidate_meta.tc);

  always_ff @(posedge clk) begin
    if (cut_through) begin
      cut_free_tag <= candidate_finish & (candidate_meta.next_valid | candidate_meta.is_last);
      cut_tag      <= candidate_meta.tag;
      cut_parent   <= candidate_meta.parent;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_left <= '0;
    end else if (cut_through) begin
      cut_left <= candidate_lines - 3'd1;
    end else if (continuation) begin
      cut_left <= cut_left - 3'd1;
    end
  end

  // PENDING PARENTS
  // A parent is probed when it may have work in the buffer. The pick rotates, so a parent waiting on a busy
  // answer does not hold the others back.

  // Pending bits are kept only for open parents, so the pick reads the register alone.
  always_comb begin
    for (int i = 0; i < NUM_PARENTS; i++) begin
      upper_mask[i] = PARENT_BITS'(i) > last_pick;
    end
  end

  assign pick_valid = |pending;
  assign pick       = (|(pending & upper_mask)) ? lowest_parent(pending & upper_mask) : lowest_parent(pending);

  always_comb begin
    pending_set   = '0;
    pending_clear = '0;
    if (wake_valid) begin
      pending_set[wake_parent] = 1'b1;
    end
    if (link_valid) begin
      pending_set[link_parent] = 1'b1;
    end
    if (pend_forward) begin
      pending_set[candidate_meta.parent] = 1'b1;
    end
    if (pend_commit) begin
      pending_set[commit.parent] = 1'b1;
    end
    if (probe_retry_read) begin
      pending_set[stage[1].parent] = 1'b1;
    end
    if (probe_retry_query) begin
      pending_set[stage[4].parent] = 1'b1;
    end
    if (probe_retry_commit) begin
      pending_set[commit.parent] = 1'b1;
    end
    if (pick_valid) begin
      pending_clear[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= '0;
      last_pick <= '0;
    end else begin
      pending <= ((pending & ~pending_clear) | pending_set) & parent_open;
      if (pick_valid) begin
        last_pick <= pick;
      end
    end
  end

  // PROBE PIPELINE
  // Stage 1 reads the parent, stage 2 the head tag, stage 3 asks the port, stage 6 commits. A probe whose
  // parent changed after its read is dropped, and the change that made it stale sets the parent pending again
  // when more work is left.
  assign select_valid = pick_valid;
  assign select_parent = pick;

  assign parent_probe_index = stage[1].parent;
  assign header_read        = stage_valid[1];
  assign header_index       = stage[1].parent;
  assign probe_tag          = stage[2].head;

  always_comb begin
    probe_now                 = stage[1];
    probe_now.release_address = parent_probe_release;
    probe_now.left            = parent_probe_left;
    probe_now.head            = parent_probe_head;
    probe_now.head_valid      = parent_probe_head_valid;
    probe_now.ended           = parent_probe_ended;
    probe_now.stamp           = parent_probe_stamp;
    probe_now.failed          = parent_probe_failed;
    probe_now.fail_left       = parent_probe_fail_left;
    probe_now.status          = parent_probe_fail_status;
  end

  assign probe_retry_read = stage_valid[1] & !header_granted;

  // Stage 2 registers the head tag's state, and stage 3 finds the lines of the head tag from the release point, up
  // to the piece end and the MPS boundary.
  always_comb begin
    stage_read                  = stage[2];
    stage_read.header           = '{tc: header_data.tc,
                                    attr: header_data.attr,
                                    requester_tag: header_data.requester_tag,
                                    requester_id: header_data.requester_id};
    stage_read.present          = probe_present;
    stage_read.present_poisoned = probe_poisoned;
    stage_read.last_line        = probe_last_line;
    stage_read.next_tag         = probe_next_tag;
    stage_read.next_valid       = probe_next_valid;
    stage_read.is_last          = probe_is_last;
  end

  assign release_line      = stage[3].release_address[5:4];
  assign lines_to_boundary = (mps_code == 2'd0) ? 3'd1
                           : (mps_code == 2'd1) ? (3'd2 - {2'b0, release_line[0]})
                           : (3'd4 - {1'b0, release_line});
  assign lines_in_piece    = {1'b0, stage[3].last_line - release_line} + 3'd1;
  assign line_limit        = (lines_to_boundary < lines_in_piece) ? lines_to_boundary : lines_in_piece;

  always_comb begin
    present_run = '0;
    for (int k = 3; k >= 0; k--) begin
      if (3'(k) < line_limit) begin
        if (stage[3].present[2'(release_line + 2'(k))]) begin
          present_run = present_run + 3'd1;
        end else begin
          present_run = '0;
        end
      end
    end
  end

  assign probe_span = {present_run, 4'b0} - {4'b0, stage[3].release_address[3:0]};

  always_comb begin
    probe_t next_probe;
    logic   poisoned_any;
    poisoned_any = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < present_run) begin
        poisoned_any = poisoned_any | stage[3].present_poisoned[2'(release_line + 2'(k))];
      end
    end
    next_probe            = stage[3];
    next_probe.lines      = present_run;
    next_probe.dwords     = ({3'b0, probe_span} > stage[3].left) ? 7'(stage[3].left) : 7'(probe_span);
    next_probe.finish     = present_run == lines_in_piece;
    next_probe.poisoned   = poisoned_any;
    next_probe.need_query = 1'b0;
    next_probe.queried    = 1'b0;
    next_probe.action     = ACTION_NONE;
    // The fail record is checked ahead of the head tag, whose slot may already serve another read. A read with
    // nothing left keeps its last tag as head until that tag is freed at the packet's last beat, so it has no
    // work either.
    if (stage[3].ended | (stage[3].left == 11'd0)) begin
      next_probe.action = ACTION_NONE;
    end else if (stage[3].failed & (stage[3].left <= stage[3].fail_left)) begin
      next_probe.action = ACTION_ERROR;
    end else if (!stage[3].head_valid) begin
      if (stage[3].next_valid) begin
        next_probe.action = ACTION_FREE;
      end
    end else if (present_run != 3'd0) begin
      next_probe.action     = ACTION_PACKET;
      next_probe.need_query = !stage[3].header.attr[1];
    end
    probe_ready  = next_probe.action != ACTION_NONE;
    stage_next_3 = next_probe;
  end

  assign probe_retry_query = stage_valid[4] & !stage_stale[4] & stage[4].need_query & !query_take_probe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= PROBE_STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= select_valid;
      stage_valid[2] <= stage_valid[1] & header_granted & parent_open[stage[1].parent];
      stage_valid[3] <= stage_valid[2] & !stale_now[2];
      stage_valid[4] <= stage_valid[3] & probe_ready & !stale_now[3];
      stage_valid[5] <= stage_valid[4] & !stale_now[4] & (!stage[4].need_query | query_take_probe);
      stage_valid[6] <= stage_valid[5] & !stale_now[5];
      stage_valid[7] <= stage_valid[6] & !stale_now[6];
    end
  end

  always_ff @(posedge clk) begin
    stage[1]        <= '0;
    stage[1].parent <= select_parent;
    stage[2]         <= probe_now;
    stage[3]         <= stage_read;
    stage[4]         <= stage_next_3;
    stage[5]         <= stage[4];
    stage[5].queried <= query_take_probe;
    stage[6]         <= stage[5];
    stage[7]         <= stage[6];
  end

  // A stage is stale once its parent is written after the stage read it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= PROBE_STAGES; s++) begin
        stage_stale[s] <= 1'b0;
      end
    end else begin
      stage_stale[1] <= 1'b0;
      stage_stale[2] <= stale_now[1];
      stage_stale[3] <= stale_now[2];
      stage_stale[4] <= stale_now[3];
      stage_stale[5] <= stale_now[4];
      stage_stale[6] <= stale_now[5];
      stage_stale[7] <= stale_now[6];
    end
  end

  always_comb begin
    for (int s = 1; s <= PROBE_STAGES; s++) begin
      stale_now[s] = stage_stale[s]
                     | (parent_update_valid & (parent_update_index == stage[s].parent))
                     | (parent_init_valid & (parent_init_index == stage[s].parent))
                     | (fail_valid & (fail_index == stage[s].parent))
                     | parent_freed[stage[s].parent];
    end
    stale_now[0] = 1'b0;
  end

  // COMMIT
  assign commit = stage[7];

  always_comb begin
    probe_commit = stage_valid[7] & !stage_stale[7] & !cut_through & !(fail_valid & (fail_index == commit.parent));
    case (commit.action)
      ACTION_PACKET: probe_commit = probe_commit & (!commit.need_query | (commit.queried & answer_probe & !busy_in))
                                    & (credits >= {3'b0, commit.lines}) & (queue_count < 3'(QUEUE_DEPTH));
      // Frees still queued for the read leave first, so the sweep cannot free a tag twice.
      ACTION_ERROR:  probe_commit = probe_commit & (credits != 6'd0) & (queue_count == 3'd0) & !send_active
                                    & (cut_left == 3'd0) & !sweep_busy;
      ACTION_FREE:   probe_commit = probe_commit & (queue_count < 3'(QUEUE_DEPTH));
      default:       probe_commit = 1'b0;
    endcase
  end

  assign probe_retry_commit = stage_valid[7] & !stage_stale[7] & !probe_commit;
  assign commit_done        = ((commit.action == ACTION_PACKET) & commit.finish & commit.is_last)
                              | (commit.action == ACTION_ERROR);
  assign pend_commit        = probe_commit & !commit_done;

  // PARENT UPDATE
  assign decide_forward = cut_through;

  always_comb begin
    release_after    = commit.release_address;
    left_after       = commit.left;
    head_after       = commit.head;
    head_valid_after = commit.head_valid;
    ended_after      = commit.ended;
    if (decide_forward) begin
      release_after    = candidate_meta.address + {4'b0, candidate_dwords};
      left_after       = candidate_left - {4'b0, candidate_dwords};
      ended_after      = 1'b0;
      head_after       = candidate_meta.tag;
      head_valid_after = 1'b1;
      if (candidate_finish & candidate_meta.next_valid) begin
        head_after = candidate_meta.next_tag;
      end else if (candidate_finish & !candidate_meta.is_last) begin
        head_valid_after = 1'b0;
      end
    end else begin
      case (commit.action)
        ACTION_PACKET: begin
          release_after = commit.release_address + {4'b0, commit.dwords};
          left_after    = commit.left - {4'b0, commit.dwords};
          if (commit.finish & commit.next_valid) begin
            head_after = commit.next_tag;
          end else if (commit.finish & !commit.is_last) begin
            head_valid_after = 1'b0;
          end
        end
        ACTION_ERROR: begin
          ended_after = 1'b1;
        end
        ACTION_FREE: begin
          head_after       = commit.next_tag;
          head_valid_after = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  assign parent_update_valid      = decide_forward | probe_commit;
  assign parent_update_index      = decide_forward ? candidate_meta.parent : commit.parent;
  assign parent_update_release    = release_after;
  assign parent_update_left       = left_after;
  assign parent_update_head       = head_after;
  assign parent_update_head_valid = head_valid_after;
  assign parent_update_ended      = ended_after;

  always_comb begin
    credits_used = '0;
    if (cut_through) begin
      credits_used = candidate_lines;
    end else if (probe_commit & (commit.action == ACTION_PACKET)) begin
      credits_used = commit.lines;
    end else if (probe_commit & (commit.action == ACTION_ERROR)) begin
      credits_used = 3'd1;
    end
  end

  // DESCRIPTOR QUEUE
  always_comb begin
    enqueue_entry             = '0;
    enqueue_entry.action      = commit.action;
    enqueue_entry.lines       = (commit.action == ACTION_PACKET) ? commit.lines : 3'd0;
    enqueue_entry.tag         = commit.head;
    enqueue_entry.first_line  = commit.release_address[5:4];
    enqueue_entry.parent      = commit.parent;
    enqueue_entry.free_tag    = 1'b0;
    case (commit.action)
      ACTION_PACKET: begin
        enqueue_entry.header      = completion_header({3'b0, commit.dwords}, 3'd0, commit.poisoned,
                                                      {commit.left[9:0], 2'b00},
                                                      {commit.release_address[4:0], 2'b00},
                                                      commit.header.requester_tag, commit.header.requester_id,
                                                      commit.header.attr, commit.header.tc);
        enqueue_entry.free_tag    = commit.finish & (commit.next_valid | commit.is_last);
      end
      ACTION_ERROR: begin
        enqueue_entry.header = completion_header(10'd0, commit.status, 1'b0, {commit.left[9:0], 2'b00},
                                                 {commit.release_address[4:0], 2'b00},
                                                 commit.header.requester_tag, commit.header.requester_id,
                                                 commit.header.attr, commit.header.tc);
      end
      default: begin
        enqueue_entry.free_tag = 1'b1;
      end
    endcase
  end

  assign enqueue = probe_commit;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    cplt_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (enqueue & (queue_tail == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (queue_clock[i])
    );

    descriptor_t entry;

    always_ff @(posedge queue_clock[i]) begin
      entry <= enqueue_entry;
    end

    assign queue[i] = entry;
  end

  // BUFFER READS
  // Reads run ahead of the sender through the queued packets, limited by the free staging entries.
  assign issue_index   = queue_head + 2'(queue_issued);
  assign issue_entry   = queue[issue_index];
  assign issue_pending = queue_issued < queue_count;
  assign issue_skip    = issue_pending & (issue_entry.action != ACTION_PACKET);
  assign read_valid    = issue_pending & (issue_entry.action == ACTION_PACKET) & (staging_used < 3'(STAGE_DEPTH));
  assign read_bank     = issue_entry.first_line + 2'(issue_line) + issue_entry.tag[1:0] + issue_entry.tag[3:2];
  assign read_row      = issue_entry.tag;

  // SENDER
  assign send_entry     = queue[queue_head];
  assign send_free_only = (queue_count != 3'd0) & !send_active & (send_entry.action == ACTION_FREE)
                          & (queue_issued != 3'd0) & (cut_left == 3'd0);
  assign send_start     = (queue_count != 3'd0) & !send_active & (send_entry.action != ACTION_FREE)
                          & (queue_issued != 3'd0) & (cut_left == 3'd0)
                          & ((send_entry.action == ACTION_ERROR) | (staging_filled >= send_entry.lines));
  assign send_beat_now  = send_start | send_active;
  assign send_last      = send_beat_now & ((send_entry.action == ACTION_ERROR)
                                           | ((send_active ? send_beat : 3'd0) + 3'd1 == send_entry.lines));
  assign dequeue        = (send_beat_now & send_last) | send_free_only;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
      queue_issued   <= '0;
      issue_line     <= '0;
      staging_used   <= '0;
      staging_filled <= '0;
      staging_write  <= '0;
      staging_read   <= '0;
      send_active    <= 1'b0;
      send_beat      <= '0;
    end else begin
      queue_tail  <= queue_tail + {1'b0, enqueue};
      queue_head  <= queue_head + {1'b0, dequeue};
      queue_count <= queue_count + {2'b0, enqueue} - {2'b0, dequeue};

      if (read_valid & read_accept & (issue_line + 3'd1 == issue_entry.lines)) begin
        issue_line   <= '0;
        queue_issued <= queue_issued + 3'd1 - {2'b0, dequeue};
      end else if (read_valid & read_accept) begin
        issue_line   <= issue_line + 3'd1;
        queue_issued <= queue_issued - {2'b0, dequeue};
      end else if (issue_skip) begin
        queue_issued <= queue_issued + 3'd1 - {2'b0, dequeue};
      end else begin
        queue_issued <= queue_issued - {2'b0, dequeue};
      end

      staging_used   <= staging_used + {2'b0, read_valid & read_accept}
                        - {2'b0, send_beat_now & (send_entry.action == ACTION_PACKET)};
      staging_filled <= staging_filled + {2'b0, read_data_valid}
                        - {2'b0, send_beat_now & (send_entry.action == ACTION_PACKET)};
      staging_write  <= staging_write + {1'b0, read_data_valid};
      staging_read   <= staging_read + {1'b0, send_beat_now & (send_entry.action == ACTION_PACKET)};

      if (send_start & !send_last) begin
        send_active <= 1'b1;
        send_beat   <= 3'd1;
      end else if (send_active & send_last) begin
        send_active <= 1'b0;
        send_beat   <= '0;
      end else if (send_active) begin
        send_beat <= send_beat + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_staging
    cplt_clock_gate u_staging_gate (
      .clk       (clk),
      .enable    (read_data_valid & (staging_write == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (staging_clock[i])
    );

    logic [511:0] entry;

    always_ff @(posedge staging_clock[i]) begin
      entry <= read_data;
    end

    assign staging[i] = entry;
  end

  // EGRESS OUTPUT REGISTER
  assign out_from_staging = send_beat_now;
  assign out_load         = cut_through | continuation | send_beat_now;
  assign out_sop_next     = cut_through | send_start;
  assign out_eop_next     = cut_through ? (candidate_lines == 3'd1)
                          : continuation ? (cut_left == 3'd1)
                          : send_last;

  cplt_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    cpl_out_data <= out_from_staging ? staging[staging_read] : candidate_data;
    if (out_sop_next) begin
      cpl_out_hdr <= cut_through ? cut_header : send_entry.header;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      cpl_out_sop <= 1'b0;
      cpl_out_eop <= 1'b0;
    end else begin
      out_valid   <= out_load;
      cpl_out_sop <= out_load & out_sop_next;
      cpl_out_eop <= out_load & out_eop_next;
    end
  end

  // Gated by the core reset, so no beat shows on the pins from the first clock edge of a reset.
  assign cpl_out_valid = out_valid & rst_n;

  // FREES
  // A buffered packet frees its tag with its last beat, after its lines were read. A cut-through packet takes its
  // lines from the forward path, so it frees the tag early enough that the reissued sub-request reaches the pins
  // together with the packet's last beat, and never ahead of it.
  always_comb begin
    free_tag_next          = 1'b0;
    free_tag_index_next    = send_entry.tag;
    free_parent_index_next = send_entry.parent;
    if (cut_through & (candidate_lines <= 3'd3)) begin
      free_tag_next          = candidate_finish & (candidate_meta.next_valid | candidate_meta.is_last);
      free_tag_index_next    = candidate_meta.tag;
      free_parent_index_next = candidate_meta.parent;
    end else if (continuation & (cut_left == 3'd3)) begin
      free_tag_next          = cut_free_tag;
      free_tag_index_next    = cut_tag;
      free_parent_index_next = cut_parent;
    end else if (dequeue) begin
      free_tag_next = send_entry.free_tag | queue_failed[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_free_valid <= 1'b0;
    end else begin
      tag_free_valid <= free_tag_next;
    end
  end

  always_ff @(posedge clk) begin
    tag_free_tag    <= free_tag_index_next;
    tag_free_parent <= free_parent_index_next;
  end

  // FAILED TAGS
  // A failed tag is freed one cycle after its error is taken, unless a queued packet or free still names its slot;
  // the youngest of those then frees it as it leaves, and the older ones leave without a free. A tag freed by a
  // cut-through decision needs no second free.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      failed_match[i] = failed_valid & ({1'b0, 2'(i) - queue_head} < queue_count) & (queue[i].action != ACTION_ERROR)
                        & (queue[i].tag == failed_tag) & !(dequeue & (queue_head == 2'(i)));
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      failed_hit[i] = failed_match[i];
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (failed_match[j] & ((2'(j) - queue_head) > (2'(i) - queue_head))) begin
          failed_hit[i] = 1'b0;
        end
      end
    end
  end

  assign failed_freed = (free_tag_next & (free_tag_index_next == failed_tag))
                        | (tag_free_valid & (tag_free_tag == failed_tag));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed_valid    <= 1'b0;
      fail_free_valid <= 1'b0;
      queue_failed    <= '0;
    end else begin
      failed_valid    <= fail_valid;
      fail_free_valid <= failed_valid & !(|failed_hit) & !failed_freed;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (enqueue & (queue_tail == 2'(i))) begin
          queue_failed[i] <= 1'b0;
        end else if (failed_hit[i]) begin
          queue_failed[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    failed_tag       <= fail_tag;
    failed_parent    <= fail_index;
    fail_free_tag    <= failed_tag;
    fail_free_parent <= failed_parent;
  end

  assign failing_valid = failed_valid;
  assign failing_tag   = failed_tag;

  assign sweep_start  = probe_commit & (commit.action == ACTION_ERROR);
  assign sweep_parent = commit.parent;

  // IDLE
  always_comb begin
    logic probes;
    probes = 1'b0;
    for (int s = 1; s <= PROBE_STAGES; s++) begin
      probes = probes | stage_valid[s];
    end
    idle = !repeat_valid & !candidate_valid & (cut_left == 3'd0) & (queue_count == 3'd0) & !out_valid
           & !probes & (pending == '0) & !query_valid & !answer_wait_valid;
  end

  // HELPERS
  function automatic logic [PARENT_BITS-1:0] lowest_parent(input logic [NUM_PARENTS-1:0] bits);
    logic [15:0] any;
    logic [3:0]  group;
    logic [2:0]  member;
    for (int g = 0; g < 16; g++) begin
      any[g] = |bits[8 * g +: 8];
    end
    group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (any[g]) begin
        group = 4'(g);
      end
    end
    member = '0;
    for (int m = 7; m >= 0; m--) begin
      if (bits[8 * group + m]) begin
        member = 3'(m);
      end
    end
    lowest_parent = {group, member};
  endfunction

  function automatic logic [95:0] completion_header(input logic [9:0] length, input logic [2:0] status,
                                                    input logic ep, input logic [11:0] byte_count,
                                                    input logic [6:0] lower_address, input logic [9:0] tag,
                                                    input logic [15:0] requester_id, input logic [2:0] attr,
                                                    input logic [2:0] tc);
    completion_header = {31'b0, tc, attr, requester_id, tag, lower_address, byte_count, ep, status, length};
  endfunction

endmodule
