// Read request splitter: takes a parent slot per read and issues one sub-request per tag.
module cplt_splitter
  import cplt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cfg_valid,
  input  logic [1:0]             cfg_mrrs,
  input  logic                   bist_claim,
  input  logic                   bist_active,

  input  logic                   rd_req_valid,
  output logic                   rd_req_ready,
  input  logic [127:0]           rd_req_hdr,

  output logic                   sub_req_valid,
  input  logic                   sub_req_ready,
  output logic [127:0]           sub_req_hdr,

  input  logic                   parent_available,
  input  logic [PARENT_BITS-1:0] parent_candidate,
  output logic                   parent_take,

  input  logic                   tag_available,
  input  logic [TAG_BITS-1:0]    tag_candidate,
  output logic                   tag_take,
  output logic [TAG_BITS-1:0]    issue_tag,
  input  logic [1:0]             issue_generation,

  output logic                   tag_init_valid,
  output logic [6:0]             tag_init_due,
  output logic [1:0]             tag_init_last_line,
  output logic                   tag_init_is_last,
  output logic [PARENT_BITS-1:0] tag_init_parent,
  output logic                   tag_link_valid,
  output logic [TAG_BITS-1:0]    tag_link_previous,

  output logic                   context_write,
  output logic [TAG_BITS-1:0]    context_tag,
  output context_t               context_data,

  output logic                   parent_init_valid,
  output logic [PARENT_BITS-1:0] parent_init_index,
  output logic [10:0]            parent_init_release,
  output logic [10:0]            parent_init_left,
  output parent_header_t         parent_init_header,
  output logic                   parent_link_valid,
  output logic [PARENT_BITS-1:0] parent_link_index,
  output logic                   parent_issue_last,

  input  logic                   scan_en,
  output logic                   idle
);

  // ACCEPTED REQUEST
  logic                   request_valid;
  logic [127:0]           request_hdr;
  logic [PARENT_BITS-1:0] request_parent;
  logic [1:0]             request_mrrs;           // MRRS in force when the read was taken
  logic                   request_move;
  logic                   accept;
  logic                   ready;

  // PIECE STATE
  logic                   piece_busy;
  logic [51:0]            page;
  logic [51:0]            page_next;
  logic                   crossed;
  logic [9:0]             low;            // address bits 11:2 of the next piece
  logic [10:0]            end_offset;     // dwords from the page start to the read end
  logic [7:0]             end_lines;      // end_offset rounded up to lines
  logic [2:0]             mrrs_lines;
  logic                   first_piece;
  logic [PARENT_BITS-1:0] piece_parent;
  logic [10:0]            total_dwords;
  parent_header_t         header_fields;
  logic [TAG_BITS-1:0]    previous_tag;

  logic [6:0]             cut_sum;
  logic [6:0]             cut_line;
  logic                   last_piece;
  logic [10:0]            piece_end_offset;
  logic                   go;

  // ISSUED PIECE
  logic                   issue_valid;
  logic [51:0]            issue_page;
  logic [9:0]             issue_low;
  logic [10:0]            issue_end_offset;
  logic [10:0]            issue_read_end;
  logic                   issue_first;
  logic                   issue_last;
  logic [PARENT_BITS-1:0] issue_parent;
  logic [10:0]            issue_total;
  logic [TAG_BITS-1:0]    issue_previous;
  parent_header_t         issue_header;
  logic [10:0]            issue_length;
  logic [10:0]            issue_end_minus_one;
  logic [10:0]            issue_page_base;
  logic [127:0]           issue_sub_req;

  // OUTPUT QUEUE
  logic                   out_valid;
  logic [127:0]           out_hdr;
  logic [1:0]             skid_count;
  logic [127:0]           skid_hdr_0;
  logic [127:0]           skid_hdr_1;
  logic                   skid_read;
  logic                   skid_write;
  logic                   out_load;
  logic                   out_from_skid;
  logic                   push_to_skid;
  logic [1:0]             queue_count;
  logic                   out_clock;
  logic                   skid_clock [2];
  logic                   skid_load [2];

  // REQUEST REGISTER
  assign accept       = rd_req_valid & ready;
  assign request_move = request_valid & (!piece_busy | (go & last_piece));
  // Handshake outputs are also gated by the core reset, which is itself a register, so they fall at the first
  // clock edge of a reset and not one cycle later with the flops behind them.
  assign rd_req_ready = ready & rst_n;
  assign parent_take  = accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      ready         <= 1'b0;
    end else begin
      request_valid <= accept | (request_valid & !request_move);
      ready         <= cfg_valid & !bist_claim & !bist_active & parent_available & !accept & (!request_valid | request_move);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_hdr    <= rd_req_hdr;
      request_parent <= parent_candidate;
      request_mrrs   <= cfg_mrrs;
    end
  end

  // PIECE CUT
  // Every cut is a line boundary: the earliest of the read end, the next 4 KB page and floor64(start + MRRS).
  assign cut_sum          = {1'b0, low[9:4]} + {4'b0, mrrs_lines};
  assign cut_line         = cut_sum[6] ? 7'd64 : cut_sum;
  assign last_piece       = end_lines <= {1'b0, cut_line};
  assign piece_end_offset = last_piece ? end_offset : {cut_line, 4'b0};
  assign go               = piece_busy & tag_available & ({1'b0, queue_count} + {2'b0, issue_valid} <= 3'd2);
  assign tag_take         = go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_busy <= 1'b0;
    end else begin
      piece_busy <= request_move | (piece_busy & !(go & last_piece));
    end
  end

  always_ff @(posedge clk) begin
    page_next <= page + 52'd1;
    if (request_move) begin
      page          <= request_hdr[127:76];
      crossed       <= 1'b0;
      low           <= request_hdr[75:66];
      end_offset    <= {1'b0, request_hdr[75:66]} + total_dwords_of(request_hdr[9:0]);
      end_lines     <= end_lines_of({1'b0, request_hdr[75:66]} + total_dwords_of(request_hdr[9:0]));
      mrrs_lines    <= mrrs_lines_of(request_mrrs);
      first_piece   <= 1'b1;
      piece_parent  <= request_parent;
      total_dwords  <= total_dwords_of(request_hdr[9:0]);
      header_fields <= '{spare: '0,
                         tc: request_hdr[47:45],
                         attr: request_hdr[44:42],
                         requester_tag: request_hdr[41:32],
                         requester_id: request_hdr[31:16]};
    end else if (go) begin
      low          <= piece_end_offset[9:0];
      first_piece  <= 1'b0;
      previous_tag <= tag_candidate;
      if (piece_end_offset[10] & !last_piece) begin
        crossed    <= 1'b1;
        end_offset <= end_offset - 11'd1024;
        end_lines  <= end_lines - 8'd64;
      end
    end
  end

  // ISSUE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      issue_page       <= crossed ? page_next : page;
      issue_low        <= low;
      issue_end_offset <= piece_end_offset;
      issue_read_end   <= end_offset;
      issue_first      <= first_piece;
      issue_last       <= last_piece;
      issue_parent     <= piece_parent;
      issue_total      <= total_dwords;
      issue_previous   <= previous_tag;
      issue_header     <= header_fields;
      issue_tag        <= tag_candidate;
    end
  end

  assign issue_length        = issue_end_offset - {1'b0, issue_low};
  assign issue_end_minus_one = issue_end_offset - 11'd1;
  assign issue_page_base     = {issue_page[0], 10'b0};

  assign issue_sub_req = {issue_page, issue_low, 2'b00,
                          38'b0,
                          issue_header.tc,
                          issue_header.attr,
                          issue_generation,
                          issue_tag,
                          issue_length[9:0]};

  // TAG, CONTEXT AND PARENT WRITES
  assign tag_init_valid     = issue_valid;
  assign tag_init_due       = issue_length[6:0];
  assign tag_init_last_line = issue_end_minus_one[5:4];
  assign tag_init_is_last   = issue_last;
  assign tag_init_parent    = issue_parent;
  assign tag_link_valid     = issue_valid & !issue_first;
  assign tag_link_previous  = issue_previous;

  assign context_write = issue_valid;
  assign context_tag   = issue_tag;
  assign context_data  = '{spare: '0,
                           parent: issue_parent,
                           left_at_start: issue_read_end - {1'b0, issue_low},
                           piece_end: issue_page_base + issue_end_offset,
                           tc: issue_header.tc,
                           attr: issue_header.attr,
                           requester_tag: issue_header.requester_tag,
                           requester_id: issue_header.requester_id};

  assign parent_init_valid   = issue_valid & issue_first;
  assign parent_init_index   = issue_parent;
  assign parent_init_release = issue_page_base | {1'b0, issue_low};
  assign parent_init_left    = issue_total;
  assign parent_init_header  = issue_header;
  assign parent_link_valid   = issue_valid;
  assign parent_link_index   = issue_parent;
  assign parent_issue_last   = issue_last;

  // SUB-REQUEST OUTPUT
  // The output register drives the pins and a two-entry skid takes the issue stage while the fabric stalls.
  assign out_load      = !out_valid | sub_req_ready;
  assign out_from_skid = skid_count != 2'd0;
  assign skid_read     = out_load & out_from_skid;
  assign push_to_skid  = issue_valid & (out_from_skid | !out_load);
  assign skid_write    = push_to_skid;
  assign queue_count   = skid_count + {1'b0, out_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      out_valid  <= (out_valid & !sub_req_ready) | out_from_skid | issue_valid;
      skid_count <= skid_count + {1'b0, skid_write} - {1'b0, skid_read};
    end
  end

  cplt_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load & (out_from_skid | issue_valid)),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_hdr <= out_from_skid ? skid_hdr_0 : issue_sub_req;
  end

  // Entry 0 is the older one, so a read shifts entry 1 down.
  assign skid_load[0] = (skid_read & (skid_count == 2'd2)) | (skid_write & ((skid_count == 2'd0) | ((skid_count == 2'd1) & skid_read)));
  assign skid_load[1] = skid_write & (((skid_count == 2'd1) & !skid_read) | (skid_count == 2'd2));

  for (genvar i = 0; i < 2; i++) begin : g_skid
    cplt_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_load[i]),
      .scan_en   (scan_en),
      .gated_clk (skid_clock[i])
    );
  end

  always_ff @(posedge skid_clock[0]) begin
    skid_hdr_0 <= (skid_read & (skid_count == 2'd2)) ? skid_hdr_1 : issue_sub_req;
  end

  always_ff @(posedge skid_clock[1]) begin
    skid_hdr_1 <= issue_sub_req;
  end

  assign sub_req_valid = out_valid & rst_n;
  assign sub_req_hdr   = out_hdr;

  assign idle = !request_valid & !piece_busy & !issue_valid & !out_valid;

  // ASSERTIONS
  // A waiting piece takes an offered tag unless the output queue is full. The covers count the cycles in which
  // a piece waits for a tag, and those in which a tag is offered but the queue holds the piece back.
  piece_takes_tag: assert property (@(posedge clk) disable iff (!rst_n)
    piece_busy && tag_available && ({1'b0, queue_count} + {2'b0, issue_valid} <= 3'd2) |-> tag_take)
    else $error("splitter: a waiting piece did not take the offered tag");

  piece_waits_for_tag: cover property (@(posedge clk) disable iff (!rst_n) piece_busy && !tag_available);

  piece_held_by_queue: cover property (@(posedge clk) disable iff (!rst_n)
    piece_busy && tag_available && ({1'b0, queue_count} + {2'b0, issue_valid} > 3'd2));

  // HELPERS
  function automatic logic [10:0] total_dwords_of(input logic [9:0] length);
    total_dwords_of = (length == 10'd0) ? 11'd1024 : {1'b0, length};
  endfunction

  function automatic logic [7:0] end_lines_of(input logic [10:0] offset);
    logic [11:0] rounded;
    rounded      = {1'b0, offset} + 12'd15;
    end_lines_of = rounded[11:4];
  endfunction

  function automatic logic [2:0] mrrs_lines_of(input logic [1:0] mrrs);
    case (mrrs)
      2'd0:    mrrs_lines_of = 3'd1;
      2'd1:    mrrs_lines_of = 3'd2;
      default: mrrs_lines_of = 3'd4;
    endcase
  endfunction

endmodule
