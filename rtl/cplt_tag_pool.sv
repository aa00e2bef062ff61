// Tag free map with its one-cycle allocate loop and the per-tag state in flops.
module cplt_tag_pool #(
  parameter int NUM_TAGS = 256
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // ALLOCATION
  output logic       tag_available,
  output logic [7:0] tag_candidate,
  input  logic       tag_take,
  input  logic [7:0] issue_tag,
  output logic [1:0] issue_generation,

  // PIECE INIT AND LINK
  input  logic       init_valid,
  input  logic [6:0] init_due,
  input  logic [1:0] init_last_line,
  input  logic       init_is_last,
  input  logic [6:0] init_parent,
  input  logic       link_valid,
  input  logic [7:0] link_previous,

  // INGRESS LOOKUP AND UPDATE
  input  logic [7:0] ingress_tag,
  output logic       ingress_open,
  output logic [1:0] ingress_generation,
  output logic [6:0] ingress_due,
  output logic [7:0] ingress_next_tag,
  output logic       ingress_next_valid,
  output logic       ingress_is_last,
  input  logic       update_valid,
  input  logic [7:0] update_tag,
  input  logic [6:0] update_due,
  input  logic       update_fail,

  // LINES LEFT IN THE BUFFER
  input  logic       line_valid,
  input  logic [7:0] line_tag,
  input  logic [1:0] line_index,
  input  logic       line_poisoned,

  // MERGE LOOKUP
  input  logic [7:0] probe_tag,
  output logic [3:0] probe_present,
  output logic [3:0] probe_poisoned,
  output logic [1:0] probe_last_line,
  output logic [7:0] probe_next_tag,
  output logic       probe_next_valid,
  output logic       probe_is_last,

  // FREES
  input  logic       free_valid,
  input  logic [7:0] free_tag,
  input  logic       ingress_free_valid,
  input  logic [7:0] ingress_free_tag,
  input  logic       failing_valid,
  input  logic [7:0] failing_tag,
  input  logic       fail_free_valid,
  input  logic [7:0] fail_free_tag,

  // SWEEP OF AN ENDED READ
  input  logic       sweep_start,
  input  logic [6:0] sweep_parent,
  output logic       sweep_free_valid,
  output logic [7:0] sweep_free_tag,
  output logic [6:0] sweep_free_parent,
  output logic       sweep_busy
);

  logic [255:0]    free_map;
  logic [255:0]    free_now;
  logic [15:0]     group_any;
  logic [15:0]     group_first;
  logic [255:0]    grant;
  logic [3:0]      group_index;
  logic [3:0]      member_index [16];
  logic [3:0]      chosen_member;
  logic [255:0]    freed;
  logic [255:0]    freed_late;
  logic            started;
  logic            sweep_active;
  logic [6:0]      sweep_index;
  logic [255:0]    sweep_match;
  logic [255:0]    sweep_grant;
  logic            sweep_found;
  logic [7:0]      sweep_next;
  logic [7:0]      sweep_pick;

  logic [1:0]      generation [NUM_TAGS];
  logic [6:0]      due        [NUM_TAGS];
  logic [3:0]      present    [NUM_TAGS];
  logic [3:0]      poisoned   [NUM_TAGS];
  logic [1:0]      last_line  [NUM_TAGS];
  logic [7:0]      next_tag   [NUM_TAGS];
  logic [NUM_TAGS-1:0] next_valid;
  logic [NUM_TAGS-1:0] is_last;
  logic [6:0]      owner      [NUM_TAGS];

  // LOWEST FREE TAG
  // Two levels of 16: the group bits pick the group and each group picks its member, so the loop from the map
  // through the grant back into the map stays about nine gates deep. Frees arrive from registers and are seen by
  // the search in the cycle they are applied, which takes a cycle off every tag's hold time for one OR gate in the
  // loop.
  assign free_now = free_map | freed;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_now[16 * g +: 16];
    end
  end

  always_comb begin
    group_first = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group_first    = '0;
        group_first[g] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [15:0] member_first;
      member_first    = '0;
      member_index[g] = '0;
      for (int m = 15; m >= 0; m--) begin
        if (free_now[16 * g + m]) begin
          member_first    = '0;
          member_first[m] = 1'b1;
          member_index[g] = 4'(m);
        end
      end
      grant[16 * g +: 16] = member_first & {16{group_first[g]}};
    end
  end

  always_comb begin
    group_index   = '0;
    chosen_member = '0;
    for (int g = 0; g < 16; g++) begin
      if (group_first[g]) begin
        group_index   = group_index | 4'(g);
        chosen_member = chosen_member | member_index[g];
      end
    end
  end

  assign tag_available = |group_any;
  assign tag_candidate = {group_index, chosen_member};

  // FREE MAP
  // Frees from merge and the sweep come from registers and reach the search at once; a free of a tag of an ended
  // read comes from the ingress classification and only enters the map.
  always_comb begin
    freed = sweep_grant;
    if (free_valid) begin
      freed[free_tag] = 1'b1;
    end
    if (fail_free_valid) begin
      freed[fail_free_tag] = 1'b1;
    end
    freed_late = '0;
    if (ingress_free_valid) begin
      freed_late[ingress_free_tag] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {{(256 - NUM_TAGS){1'b0}}, {NUM_TAGS{1'b1}}};
    end else begin
      free_map <= (free_now & ~(grant & {256{tag_take}})) | freed_late;
    end
  end

  // SWEEP
  // When a read ends, its open tags with nothing more due are freed one a cycle; tags still waiting for data are
  // freed by ingress as their last bytes arrive. The pick is registered and freed in the next cycle, so the
  // search stays off the allocate loop. A tag freed by merge in the same cycle is left out, so that the parent's
  // tag count falls once for it; ingress only frees a tag whose due count was not zero, which the sweep skips.
  // A tag whose failure ingress classifies in this cycle, or merge takes in this cycle, is left out too, since merge
  // frees it in the cycle after it takes the failure. A tag granted in the cycle before keeps its last owner and a due count of
  // zero until the splitter initialises it in this cycle, so it is left out as well.
  always_comb begin
    sweep_match = '0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      sweep_match[t] = !free_map[t] & (owner[t] == sweep_index) & (due[t] == 7'd0);
    end
    if (init_valid) begin
      sweep_match[issue_tag] = 1'b0;
    end
    if (free_valid) begin
      sweep_match[free_tag] = 1'b0;
    end
    if (update_valid & update_fail) begin
      sweep_match[update_tag] = 1'b0;
    end
    if (failing_valid) begin
      sweep_match[failing_tag] = 1'b0;
    end
    if (fail_free_valid) begin
      sweep_match[fail_free_tag] = 1'b0;
    end
    if (sweep_free_valid) begin
      sweep_match[sweep_pick] = 1'b0;
    end
  end

  assign sweep_found = |sweep_match;
  assign sweep_next  = lowest_index(sweep_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active     <= 1'b0;
      sweep_free_valid <= 1'b0;
    end else begin
      sweep_free_valid <= sweep_active & sweep_found;
      if (sweep_start) begin
        sweep_active <= 1'b1;
      end else if (!sweep_found) begin
        sweep_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    sweep_pick <= sweep_next;
    if (sweep_start) begin
      sweep_index <= sweep_parent;
    end
  end

  always_comb begin
    sweep_grant = '0;
    sweep_grant[sweep_pick] = sweep_free_valid;
  end

  assign sweep_free_tag    = sweep_pick;
  assign sweep_free_parent = sweep_index;
  assign sweep_busy        = sweep_active | sweep_free_valid;

  // GENERATIONS
  // No reset clears them, so a completion sent before a reset cannot match a new sub-request on the slot. Every
  // generation advances once in the first cycle after a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (rst_n & (!started | (update_valid & update_fail & (update_tag == 8'(t))))) begin
        generation[t] <= generation[t] + 2'd1;
      end
    end
  end

  // PER-TAG STATE
  // The multi-bit fields are clock-gated per tag, so they need no hold multiplexers.
  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag
    logic       init_hit;
    logic       update_hit;
    logic       link_hit;
    logic       piece_clock;
    logic       due_clock;
    logic       link_clock;
    logic [6:0] entry_due;
    logic [1:0] entry_last_line;
    logic [6:0] entry_owner;
    logic [7:0] entry_next;

    assign init_hit   = init_valid & (issue_tag == 8'(t));
    assign update_hit = update_valid & (update_tag == 8'(t));
    assign link_hit   = link_valid & (link_previous == 8'(t));

    cplt_clock_gate u_piece_gate (
      .clk       (clk),
      .enable    (init_hit),
      .scan_en   (scan_en),
      .gated_clk (piece_clock)
    );

    always_ff @(posedge piece_clock) begin
      entry_last_line <= init_last_line;
      entry_owner     <= init_parent;
    end

    cplt_clock_gate u_due_gate (
      .clk       (clk),
      .enable    (init_hit | update_hit),
      .scan_en   (scan_en),
      .gated_clk (due_clock)
    );

    always_ff @(posedge due_clock) begin
      entry_due <= init_hit ? init_due : update_due;
    end

    cplt_clock_gate u_link_gate (
      .clk       (clk),
      .enable    (link_hit),
      .scan_en   (scan_en),
      .gated_clk (link_clock)
    );

    always_ff @(posedge link_clock) begin
      entry_next <= issue_tag;
    end

    assign due[t]       = entry_due;
    assign last_line[t] = entry_last_line;
    assign owner[t]     = entry_owner;
    assign next_tag[t]  = entry_next;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (init_valid & (issue_tag == 8'(t))) begin
        is_last[t]    <= init_is_last;
        next_valid[t] <= 1'b0;
        present[t]    <= '0;
        poisoned[t]   <= '0;
      end else begin
        if (line_valid & (line_tag == 8'(t))) begin
          present[t][line_index]  <= 1'b1;
          poisoned[t][line_index] <= line_poisoned;
        end
        if (link_valid & (link_previous == 8'(t))) begin
          next_valid[t] <= 1'b1;
        end
      end
    end
  end

  // LOOKUPS
  always_comb begin
    issue_generation   = '0;
    ingress_open       = 1'b0;
    ingress_generation = '0;
    ingress_due        = '0;
    ingress_next_tag   = '0;
    ingress_next_valid = 1'b0;
    ingress_is_last    = 1'b0;
    probe_present      = '0;
    probe_poisoned     = '0;
    probe_last_line    = '0;
    probe_next_tag     = '0;
    probe_next_valid   = 1'b0;
    probe_is_last      = 1'b0;
    if (32'(issue_tag) < NUM_TAGS) begin
      issue_generation = generation[issue_tag];
    end
    if (32'(ingress_tag) < NUM_TAGS) begin
      ingress_open       = !free_map[ingress_tag];
      ingress_generation = generation[ingress_tag];
      ingress_due        = due[ingress_tag];
      ingress_next_tag   = next_tag[ingress_tag];
      ingress_next_valid = next_valid[ingress_tag];
      ingress_is_last    = is_last[ingress_tag];
    end
    if (32'(probe_tag) < NUM_TAGS) begin
      probe_present    = present[probe_tag];
      probe_poisoned   = poisoned[probe_tag];
      probe_last_line  = last_line[probe_tag];
      probe_next_tag   = next_tag[probe_tag];
      probe_next_valid = next_valid[probe_tag];
      probe_is_last    = is_last[probe_tag];
    end
  end

  // ASSERTIONS
  // Once every tag is held, a tag freed by merge, an error or the sweep must be offered in the cycle its free
  // arrives, and one freed by ingress in the cycle after, since a new piece needs it from the cycle after the
  // free. The covers count those cycles with a take and without one.
  tag_loop_offer: assert property (@(posedge clk) disable iff (!rst_n)
    ((free_map & ~$past(freed_late)) == '0) && ((freed | $past(freed_late)) != '0) |-> tag_available)
    else $error("tag pool: a tag freed while no other was free is not offered");

  tag_loop_taken: cover property (@(posedge clk) disable iff (!rst_n)
    ((free_map & ~$past(freed_late)) == '0) && ((freed | $past(freed_late)) != '0) && tag_take);

  tag_loop_not_taken: cover property (@(posedge clk) disable iff (!rst_n)
    ((free_map & ~$past(freed_late)) == '0) && ((freed | $past(freed_late)) != '0) && !tag_take);

  // HELPERS
  function automatic logic [7:0] lowest_index(input logic [255:0] bits);
    logic [15:0] any;
    logic [3:0]  group;
    logic [3:0]  member;
    for (int g = 0; g < 16; g++) begin
      any[g] = |bits[16 * g +: 16];
    end
    group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (any[g]) begin
        group = 4'(g);
      end
    end
    member = '0;
    for (int m = 15; m >= 0; m--) begin
      if (bits[16 * group + m]) begin
        member = 4'(m);
      end
    end
    lowest_index = {group, member};
  endfunction

endmodule
