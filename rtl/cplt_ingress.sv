// Completion ingress: credit return, header decode, line assembly, buffer write and forward copy.
module cplt_ingress
  import cplt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // FABRIC PORT
  input  logic                   cpl_in_valid,
  input  logic                   cpl_in_sop,
  input  logic                   cpl_in_eop,
  input  logic [95:0]            cpl_in_hdr,
  input  logic [511:0]           cpl_in_data,
  output logic                   cpl_in_credit,
  output logic                   cpl_in_active,

  // CONTEXT LOOKUP
  output logic                   context_read,
  output logic [TAG_BITS-1:0]    context_tag,
  input  context_t               context_data,

  // TAG STATE
  output logic [TAG_BITS-1:0]    tag_read,
  input  logic                   tag_open,
  input  logic [1:0]             tag_generation,
  input  logic [6:0]             tag_due,
  input  logic [TAG_BITS-1:0]    tag_next,
  input  logic                   tag_next_valid,
  input  logic                   tag_is_last,
  output logic                   update_valid,
  output logic [TAG_BITS-1:0]    update_tag,
  output logic [6:0]             update_due,
  output logic                   update_fail,
  input  logic                   free_valid,
  input  logic [TAG_BITS-1:0]    free_tag,
  input  logic                   sweep_free_valid,
  input  logic [TAG_BITS-1:0]    sweep_free_tag,
  input  logic                   init_valid,
  input  logic [TAG_BITS-1:0]    init_tag,
  output logic                   ingress_free_valid,
  output logic [TAG_BITS-1:0]    ingress_free_tag,
  output logic [PARENT_BITS-1:0] ingress_free_parent,

  // PARENT STATE
  output logic [PARENT_BITS-1:0] ended_index,
  input  logic                   parent_ended,
  output logic                   fail_valid,
  output logic [TAG_BITS-1:0]    fail_tag,
  output logic [PARENT_BITS-1:0] fail_index,
  output logic [10:0]            fail_left,
  output logic [2:0]             fail_status,

  // BUFFER WRITE AND FORWARD COPY
  output logic                   write_valid,
  output logic [1:0]             write_bank,
  output logic [TAG_BITS-1:0]    write_row,
  output logic [511:0]           write_data,
  output logic                   forward_valid,
  output logic [511:0]           forward_data,
  output forward_meta_t          forward_meta,

  // MERGE EVENTS
  output logic                   query_request,
  output logic [15:0]            query_requester_id,
  output logic                   stamp_valid,
  output logic [PARENT_BITS-1:0] stamp_index,
  output logic                   wake_valid,
  output logic [PARENT_BITS-1:0] wake_parent,

  output logic [15:0]            dropped,
  output logic                   idle
);

  typedef struct packed {
    logic       sop;
    logic       eop;
    logic [6:0] length;
    logic [2:0] status;
    logic       ep;
    logic [3:0] offset;
    logic [9:0] tag;
  } beat_header_t;

  // INGRESS FIFO
  beat_header_t  fifo_header [CREDITS_IN];
  logic [511:0]  fifo_data   [CREDITS_IN];
  logic          fifo_clock  [CREDITS_IN];
  logic [2:0]    write_pointer;
  logic [2:0]    read_pointer;
  logic [3:0]    fifo_count;
  logic          pop;
  beat_header_t  head;
  logic [511:0]  head_data;

  // CREDITS
  logic          active;
  logic          credit;
  logic [3:0]    credit_backlog;

  // ROTATION STAGE
  logic [3:0]    offset_now;
  logic [3:0]    completion_offset;
  logic          completion_flush;
  logic          flush_now;
  logic          flush_next;
  logic [4:0]    last_beat_dwords;
  logic [511:0]  rotated_now;
  logic          rotate_valid;
  logic          rotate_flush;
  logic          rotate_sop;
  logic [3:0]    rotate_offset;
  logic [6:0]    rotate_length;
  logic [2:0]    rotate_status;
  logic          rotate_ep;
  logic [9:0]    rotate_tag;
  logic          rotate_issued;
  logic [511:0]  rotated;
  logic          rotated_clock;

  // ASSEMBLY STAGE
  logic [511:0]  assembled;
  logic          assembled_clock;
  logic          assemble_valid;
  logic          assemble_sop;
  logic [6:0]    assemble_length;
  logic [2:0]    assemble_status;
  logic          assemble_ep;
  logic [9:0]    assemble_tag;
  logic          assemble_freed;
  logic          assemble_open;
  logic [1:0]    assemble_generation;
  logic [6:0]    assemble_due;
  logic [7:0]    assemble_next;
  logic          assemble_next_valid;
  logic          assemble_is_last;
  context_t      context_word;

  // LINE STAGE
  logic [511:0]  residue;
  logic          residue_clock;
  logic [511:0]  line_now;
  logic          bypass_valid;
  logic [7:0]    bypass_tag;
  logic [6:0]    bypass_due;
  logic [1:0]    bypass_generation;
  logic          bypass_freed;
  logic          freed_now;
  logic [6:0]    due_now;
  logic [1:0]    generation_now;
  logic          header_now;
  logic          tag_valid;
  logic          status_ok;
  logic          too_long;
  logic          counted_drop;
  logic          fail_now;
  logic          take_data;
  logic          store_now;
  logic [10:0]   start_address;
  logic [1:0]    bank_now;
  logic          emit;
  forward_meta_t meta_now;
  logic          stream_store;
  forward_meta_t stream_meta;

  // LINE REGISTER
  logic          line_valid;
  logic          line_first;
  logic          line_wake;
  logic [1:0]    line_bank;
  logic [511:0]  line_data;
  logic          line_clock;
  forward_meta_t line_meta;

  // FIFO WRITE
  // Each entry is written straight from the pins, so the FIFO entries are the input registers.
  for (genvar i = 0; i < CREDITS_IN; i++) begin : g_fifo
    cplt_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (cpl_in_valid & (write_pointer == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (fifo_clock[i])
    );

    beat_header_t entry_header;
    logic [511:0] entry_data;

    always_ff @(posedge fifo_clock[i]) begin
      entry_data   <= cpl_in_data;
      entry_header <= '{sop: cpl_in_sop,
                        eop: cpl_in_eop,
                        length: cpl_in_hdr[6:0],
                        status: cpl_in_hdr[12:10],
                        ep: cpl_in_hdr[13],
                        offset: cpl_in_hdr[31:28],
                        tag: cpl_in_hdr[42:33]};
    end

    assign fifo_data[i]   = entry_data;
    assign fifo_header[i] = entry_header;
  end

  assign head      = fifo_header[read_pointer];
  assign head_data = fifo_data[read_pointer];
  assign pop       = (fifo_count != 4'd0) & !flush_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      write_pointer <= write_pointer + {2'b0, cpl_in_valid};
      read_pointer  <= read_pointer + {2'b0, pop};
      fifo_count    <= fifo_count + {3'b0, cpl_in_valid} - {3'b0, pop};
    end
  end

  // CREDIT RETURN
  // CREDITS_IN credits go out one a cycle after reset, then one for every beat that leaves the FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      credit_backlog <= 4'(CREDITS_IN);
      credit         <= 1'b0;
    end else begin
      active <= 1'b1;
      if (active) begin
        credit         <= (credit_backlog != 4'd0) | pop;
        credit_backlog <= credit_backlog + {3'b0, pop} - {3'b0, (credit_backlog != 4'd0) | pop};
      end else begin
        credit         <= 1'b0;
      end
    end
  end

  // Gated by the core reset, which is itself a register, so both fall at the first clock edge of a reset and
  // not one cycle later with the flops behind them.
  assign cpl_in_active = active & rst_n;
  assign cpl_in_credit = credit & rst_n;

  // ROTATION
  // A completion that ends in the dwords below its start offset leaves a last partial line in the residue, so
  // the cycle after its last beat flushes that line and the FIFO waits.
  assign offset_now       = head.sop ? head.offset : completion_offset;
  assign last_beat_dwords = {1'b0, 4'(head.length - 7'd1)} + 5'd1;
  assign flush_now        = head.sop ? ((head.length != 7'd0) & ({1'b0, head.offset} + last_beat_dwords > 5'd16))
                                     : completion_flush;
  assign rotated_now      = rotate_left(head_data, offset_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_next   <= 1'b0;
      rotate_valid <= 1'b0;
    end else begin
      flush_next   <= pop & head.eop & flush_now;
      rotate_valid <= pop | flush_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & head.sop) begin
      completion_offset <= head.offset;
      completion_flush  <= flush_now;
    end
    if (pop | flush_next) begin
      rotate_flush <= flush_next;
      rotate_sop   <= pop & head.sop;
    end
    if (pop & head.sop) begin
      rotate_offset     <= head.offset;
      rotate_length     <= head.length;
      rotate_status     <= head.status;
      rotate_ep         <= head.ep;
      rotate_tag        <= head.tag;
      rotate_issued     <= init_valid & (init_tag == head.tag[7:0]);
    end
  end

  cplt_clock_gate u_rotated_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (rotated_clock)
  );

  always_ff @(posedge rotated_clock) begin
    rotated <= rotated_now;
  end

  assign context_read = pop & head.sop;
  assign context_tag  = head.tag[7:0];

  // CLASSIFICATION
  // The completion just before may have updated the same tag after this one read its state, so its result is
  // bypassed for one cycle. A tag freed after the state was read, by merge, the sweep or the completion just
  // before, is no longer open: a failure must not free it a second time. A tag issued anew while its context or
  // state was read keeps a sub-request too young for any completion, so this one is stale and dropped as well.
  assign header_now     = assemble_valid & assemble_sop;
  assign due_now        = (bypass_valid & (bypass_tag == assemble_tag[7:0])) ? bypass_due : assemble_due;
  assign generation_now = (bypass_valid & (bypass_tag == assemble_tag[7:0])) ? bypass_generation : assemble_generation;
  assign freed_now      = assemble_freed
                          | (free_valid & (free_tag == assemble_tag[7:0]))
                          | (sweep_free_valid & (sweep_free_tag == assemble_tag[7:0]))
                          | (bypass_valid & bypass_freed & (bypass_tag == assemble_tag[7:0]));
  assign tag_valid      = assemble_open & !freed_now & (assemble_tag[9:8] == generation_now);
  assign status_ok      = assemble_status == 3'd0;
  assign too_long       = status_ok & (assemble_length > due_now);
  assign counted_drop   = header_now & (!tag_valid | too_long);
  assign fail_now       = header_now & tag_valid & !status_ok;
  assign take_data      = header_now & tag_valid & status_ok & !too_long & (assemble_length != 7'd0);
  assign store_now      = take_data;
  assign ended_index    = context_word.parent;

  assign update_valid  = fail_now | take_data;
  assign update_tag    = assemble_tag[7:0];
  assign update_due    = fail_now ? due_now : due_now - assemble_length;
  assign update_fail   = fail_now;

  // A failed tag gets a fail record in its read, and merge frees it once no queued packet still reads its slot.
  // A tag of an ended read is freed here when its last due bytes arrive. Its lines are still written and
  // forwarded, and merge drops them, which keeps the ended lookup off the line assembly path.
  assign ingress_free_valid  = take_data & parent_ended & (update_due == 7'd0);
  assign ingress_free_tag    = assemble_tag[7:0];
  assign ingress_free_parent = context_word.parent;
  assign fail_valid          = fail_now;
  assign fail_tag            = assemble_tag[7:0];
  assign fail_index          = context_word.parent;
  assign fail_left           = context_word.left_at_start;
  assign fail_status         = assemble_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    bypass_tag        <= assemble_tag[7:0];
    bypass_due        <= update_due;
    bypass_generation <= generation_now + {1'b0, fail_now};
    bypass_freed      <= ingress_free_valid;
  end

  assign query_request      = store_now & !context_word.attr[1];
  assign query_requester_id = context_word.requester_id;

  // DROPPED COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (counted_drop & (dropped != 16'hFFFF)) begin
      dropped <= dropped + 16'd1;
    end
  end

  // LINE ASSEMBLY
  // Lanes below the start offset come from the residue of the previous beat; a flush takes the residue alone.
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (rotate_flush | (4'(lane) < rotate_offset)) begin
        line_now[32 * lane +: 32] = residue[32 * lane +: 32];
      end else begin
        line_now[32 * lane +: 32] = rotated[32 * lane +: 32];
      end
    end
  end

  cplt_clock_gate u_residue_gate (
    .clk       (clk),
    .enable    (rotate_valid & !rotate_flush),
    .scan_en   (scan_en),
    .gated_clk (residue_clock)
  );

  always_ff @(posedge residue_clock) begin
    residue <= rotated;
  end

  // ASSEMBLY STAGE
  // The assembled line, the header, the tag state and the context word are registered here, so the
  // classification in the next cycle starts from flops and not from the register file's outputs.
  cplt_clock_gate u_assembled_gate (
    .clk       (clk),
    .enable    (rotate_valid),
    .scan_en   (scan_en),
    .gated_clk (assembled_clock)
  );

  always_ff @(posedge assembled_clock) begin
    assembled <= line_now;
  end

  assign tag_read = rotate_tag[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assemble_valid <= 1'b0;
    end else begin
      assemble_valid <= rotate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rotate_valid) begin
      assemble_sop <= rotate_sop;
    end
    if (rotate_valid & rotate_sop) begin
      assemble_length     <= rotate_length;
      assemble_status     <= rotate_status;
      assemble_ep         <= rotate_ep;
      assemble_tag        <= rotate_tag;
      assemble_freed      <= (free_valid & (free_tag == rotate_tag[7:0]))
                             | (sweep_free_valid & (sweep_free_tag == rotate_tag[7:0]))
                             | rotate_issued | (init_valid & (init_tag == rotate_tag[7:0]));
      assemble_open       <= tag_open;
      assemble_generation <= tag_generation;
      assemble_due        <= tag_due;
      assemble_next       <= tag_next;
      assemble_next_valid <= tag_next_valid;
      assemble_is_last    <= tag_is_last;
      context_word        <= context_data;
    end
  end

  assign start_address = context_word.piece_end - {4'b0, due_now};

  always_comb begin
    meta_now                = stream_meta;
    meta_now.first          = 1'b0;
    if (header_now) begin
      meta_now.tag            = assemble_tag[7:0];
      meta_now.parent         = context_word.parent;
      meta_now.address        = start_address;
      meta_now.completion_end = start_address + {4'b0, assemble_length};
      meta_now.piece_end      = context_word.piece_end;
      meta_now.next_tag       = assemble_next;
      meta_now.next_valid     = assemble_next_valid;
      meta_now.is_last        = assemble_is_last;
      meta_now.first          = 1'b1;
      meta_now.poisoned       = assemble_ep;
      meta_now.relaxed        = context_word.attr[1];
      meta_now.requester_id   = context_word.requester_id;
      meta_now.requester_tag  = context_word.requester_tag;
      meta_now.attr           = context_word.attr;
      meta_now.tc             = context_word.tc;
    end
  end

  assign emit     = assemble_valid & (header_now ? store_now : stream_store);
  assign bank_now = meta_now.address[5:4] + meta_now.tag[1:0] + meta_now.tag[3:2];

  // Later lines of the completion start on a line boundary.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_store <= 1'b0;
    end else if (header_now) begin
      stream_store <= store_now;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      stream_meta         <= meta_now;
      stream_meta.address <= {meta_now.address[10:4], 4'b0} + 11'd16;
    end
  end

  // LINE REGISTER
  cplt_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_data <= assembled;
    line_meta <= meta_now;
    line_bank <= bank_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_first <= 1'b0;
      line_wake  <= 1'b0;
    end else begin
      line_valid <= emit;
      line_first <= emit & header_now;
      line_wake  <= fail_now;
    end
  end

  always_ff @(posedge clk) begin
    if (fail_now) begin
      wake_parent <= context_word.parent;
    end
  end

  assign write_valid   = line_valid;
  assign write_bank    = line_bank;
  assign write_row     = line_meta.tag;
  assign write_data    = line_data;
  assign forward_valid = line_valid;
  assign forward_data  = line_data;
  assign forward_meta  = line_meta;
  assign stamp_valid   = line_first;
  assign stamp_index   = line_meta.parent;
  assign wake_valid    = line_wake;

  assign idle = (fifo_count == 4'd0) & !flush_next & !assemble_valid & !line_valid;

  // HELPERS
  function automatic logic [511:0] rotate_left(input logic [511:0] data, input logic [3:0] dwords);
    logic [1023:0] doubled;
    doubled     = {data, data} << (32 * dwords);
    rotate_left = doubled[1023:512];
  endfunction

endmodule
