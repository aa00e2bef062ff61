// Peer-read completion tracker for one x16 GPU port.
module cplt
  import cplt_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   rd_req_valid,
  output logic                   rd_req_ready,
  input  logic [127:0]           rd_req_hdr,

  output logic                   sub_req_valid,
  input  logic                   sub_req_ready,
  output logic [127:0]           sub_req_hdr,

  input  logic                   cpl_in_valid,
  input  logic                   cpl_in_sop,
  input  logic                   cpl_in_eop,
  input  logic [95:0]            cpl_in_hdr,
  input  logic [511:0]           cpl_in_data,
  output logic                   cpl_in_credit,
  output logic                   cpl_in_active,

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

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  input  logic                   tap_tck,
  input  logic                   tap_trst_n,
  input  logic                   tap_tms,
  input  logic                   tap_tdi,
  output logic                   tap_tdo,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [cplt_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [cplt_pkg::SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_n_sync;
  logic ring_rst_n_sync;

  cplt_reset_sync #(
    .ASSERT_ON_EDGE (1'b1)
  ) u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  cplt_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  // CONFIGURATION AND TEST
  logic        cfg_valid;
  logic [1:0]  cfg_mrrs;
  logic [1:0]  cfg_mps;
  logic        cfg_bist_enable;
  logic        core_idle;
  logic [15:0] status_dropped;

  logic        bist_claim;
  logic        bist_active;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic [11:0] bist_fail;
  logic        bist_running;
  logic        bist_done;
  logic        bist_failed;
  logic [11:0] bist_fail_map;
  logic        bist_refused;
  logic        bist_request;

  // SPLITTER SIGNALS
  logic                   splitter_idle;
  logic                   parent_available;
  logic [PARENT_BITS-1:0] parent_candidate;
  logic                   parent_take;
  logic                   tag_available;
  logic [TAG_BITS-1:0]    tag_candidate;
  logic                   tag_take;
  logic [TAG_BITS-1:0]    issue_tag;
  logic [1:0]             issue_generation;
  logic                   tag_init_valid;
  logic [6:0]             tag_init_due;
  logic [1:0]             tag_init_last_line;
  logic                   tag_init_is_last;
  logic [PARENT_BITS-1:0] tag_init_parent;
  logic                   parent_issue_last;
  logic                   tag_link_valid;
  logic [TAG_BITS-1:0]    tag_link_previous;
  logic                   context_write;
  logic [TAG_BITS-1:0]    context_write_tag;
  context_t               context_write_data;
  logic                   parent_init_valid;
  logic [PARENT_BITS-1:0] parent_init_index;
  logic [10:0]            parent_init_release;
  logic [10:0]            parent_init_left;
  parent_header_t         parent_init_header;
  logic                   parent_link_valid;
  logic [PARENT_BITS-1:0] parent_link_index;

  // INGRESS SIGNALS
  logic                   ingress_idle;
  logic                   context_read;
  logic [TAG_BITS-1:0]    context_read_tag;
  context_t               context_read_data;
  logic [TAG_BITS-1:0]    ingress_tag;
  logic                   ingress_tag_open;
  logic [1:0]             ingress_tag_generation;
  logic [6:0]             ingress_tag_due;
  logic [TAG_BITS-1:0]    ingress_tag_next;
  logic                   ingress_tag_next_valid;
  logic                   ingress_tag_is_last;
  logic                   tag_update_valid;
  logic [TAG_BITS-1:0]    tag_update_tag;
  logic [6:0]             tag_update_due;
  logic                   tag_update_fail;
  logic                   ingress_free_valid;
  logic [TAG_BITS-1:0]    ingress_free_tag;
  logic [PARENT_BITS-1:0] ingress_free_parent;
  logic [PARENT_BITS-1:0] ended_index;
  logic                   parent_ended;
  logic                   fail_valid;
  logic [TAG_BITS-1:0]    fail_tag;
  logic                   failing_valid;
  logic [TAG_BITS-1:0]    failing_tag;
  logic                   fail_free_valid;
  logic [TAG_BITS-1:0]    fail_free_tag;
  logic [PARENT_BITS-1:0] fail_free_parent;
  logic [PARENT_BITS-1:0] fail_index;
  logic [10:0]            fail_left;
  logic [2:0]             fail_status;
  logic                   present_valid;
  logic [TAG_BITS-1:0]    present_tag;
  logic [1:0]             present_line;
  logic                   present_poisoned;
  logic [NUM_PARENTS-1:0] parent_open;
  logic [NUM_PARENTS-1:0] parent_freed;
  logic                   sweep_start;
  logic [PARENT_BITS-1:0] sweep_parent;
  logic                   sweep_free_valid;
  logic [TAG_BITS-1:0]    sweep_free_tag;
  logic [PARENT_BITS-1:0] sweep_free_parent;
  logic                   sweep_busy;
  logic                   write_valid;
  logic [1:0]             write_bank;
  logic [TAG_BITS-1:0]    write_row;
  logic [511:0]           write_data;
  logic                   forward_valid;
  logic [511:0]           forward_data;
  forward_meta_t          forward_meta;
  logic                   query_request;
  logic [15:0]            query_requester_id;
  logic                   stamp_valid;
  logic [PARENT_BITS-1:0] stamp_index;
  logic [15:0]            stamp_sample;
  logic                   wake_valid;
  logic [PARENT_BITS-1:0] wake_parent;

  // MERGE SIGNALS
  logic                   merge_idle;
  logic                   buffer_idle;
  logic                   all_parents_free;
  logic [PARENT_BITS-1:0] parent_forward_index;
  logic [10:0]            parent_forward_release;
  logic [10:0]            parent_forward_left;
  logic [TAG_BITS-1:0]    parent_forward_head;
  logic                   parent_forward_head_valid;
  logic                   parent_forward_ended;
  logic                   parent_forward_failed;
  logic [10:0]            parent_forward_fail_left;
  logic [PARENT_BITS-1:0] parent_probe_index;
  logic [10:0]            parent_probe_release;
  logic [10:0]            parent_probe_left;
  logic [TAG_BITS-1:0]    parent_probe_head;
  logic                   parent_probe_head_valid;
  logic                   parent_probe_ended;
  logic [15:0]            parent_probe_stamp;
  logic                   parent_probe_failed;
  logic [10:0]            parent_probe_fail_left;
  logic [2:0]             parent_probe_fail_status;
  logic                   parent_update_valid;
  logic [PARENT_BITS-1:0] parent_update_index;
  logic [10:0]            parent_update_release;
  logic [10:0]            parent_update_left;
  logic [TAG_BITS-1:0]    parent_update_head;
  logic                   parent_update_head_valid;
  logic                   parent_update_ended;
  logic                   header_read;
  logic [PARENT_BITS-1:0] header_index;
  logic                   header_granted;
  parent_header_t         header_data;
  logic [TAG_BITS-1:0]    probe_tag;
  logic [3:0]             probe_present;
  logic [3:0]             probe_poisoned;
  logic [1:0]             probe_last_line;
  logic [TAG_BITS-1:0]    probe_next_tag;
  logic                   probe_next_valid;
  logic                   probe_is_last;
  logic                   tag_free_valid;
  logic [TAG_BITS-1:0]    tag_free_tag;
  logic [PARENT_BITS-1:0] tag_free_parent;
  logic                   read_valid;
  logic [1:0]             read_bank;
  logic [TAG_BITS-1:0]    read_row;
  logic                   read_accept;
  logic                   read_data_valid;
  logic [511:0]           read_data;

  // SPLITTER
  cplt_splitter u_splitter (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .cfg_valid           (cfg_valid),
    .cfg_mrrs            (cfg_mrrs),
    .bist_claim          (bist_claim),
    .bist_active         (bist_active),
    .rd_req_valid        (rd_req_valid),
    .rd_req_ready        (rd_req_ready),
    .rd_req_hdr          (rd_req_hdr),
    .sub_req_valid       (sub_req_valid),
    .sub_req_ready       (sub_req_ready),
    .sub_req_hdr         (sub_req_hdr),
    .parent_available    (parent_available),
    .parent_candidate    (parent_candidate),
    .parent_take         (parent_take),
    .tag_available       (tag_available),
    .tag_candidate       (tag_candidate),
    .tag_take            (tag_take),
    .issue_tag           (issue_tag),
    .issue_generation    (issue_generation),
    .tag_init_valid      (tag_init_valid),
    .tag_init_due        (tag_init_due),
    .tag_init_last_line  (tag_init_last_line),
    .tag_init_is_last    (tag_init_is_last),
    .tag_init_parent     (tag_init_parent),
    .tag_link_valid      (tag_link_valid),
    .tag_link_previous   (tag_link_previous),
    .context_write       (context_write),
    .context_tag         (context_write_tag),
    .context_data        (context_write_data),
    .parent_init_valid   (parent_init_valid),
    .parent_init_index   (parent_init_index),
    .parent_init_release (parent_init_release),
    .parent_init_left    (parent_init_left),
    .parent_init_header  (parent_init_header),
    .parent_link_valid   (parent_link_valid),
    .parent_link_index   (parent_link_index),
    .parent_issue_last   (parent_issue_last),
    .scan_en             (scan_en),
    .idle                (splitter_idle)
  );

  // TAG POOL
  cplt_tag_pool #(
    .NUM_TAGS (NUM_TAGS)
  ) u_tag_pool (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .scan_en            (scan_en),
    .tag_available      (tag_available),
    .tag_candidate      (tag_candidate),
    .tag_take           (tag_take),
    .issue_tag          (issue_tag),
    .issue_generation   (issue_generation),
    .init_valid         (tag_init_valid),
    .init_due           (tag_init_due),
    .init_last_line     (tag_init_last_line),
    .init_is_last       (tag_init_is_last),
    .init_parent        (tag_init_parent),
    .link_valid         (tag_link_valid),
    .link_previous      (tag_link_previous),
    .ingress_tag        (ingress_tag),
    .ingress_open       (ingress_tag_open),
    .ingress_generation (ingress_tag_generation),
    .ingress_due        (ingress_tag_due),
    .ingress_next_tag   (ingress_tag_next),
    .ingress_next_valid (ingress_tag_next_valid),
    .ingress_is_last    (ingress_tag_is_last),
    .update_valid       (tag_update_valid),
    .update_tag         (tag_update_tag),
    .update_due         (tag_update_due),
    .update_fail        (tag_update_fail),
    .line_valid         (present_valid),
    .line_tag           (present_tag),
    .line_index         (present_line),
    .line_poisoned      (present_poisoned),
    .probe_tag          (probe_tag),
    .probe_present      (probe_present),
    .probe_poisoned     (probe_poisoned),
    .probe_last_line    (probe_last_line),
    .probe_next_tag     (probe_next_tag),
    .probe_next_valid   (probe_next_valid),
    .probe_is_last      (probe_is_last),
    .free_valid         (tag_free_valid),
    .free_tag           (tag_free_tag),
    .ingress_free_valid (ingress_free_valid),
    .ingress_free_tag   (ingress_free_tag),
    .failing_valid      (failing_valid),
    .failing_tag        (failing_tag),
    .fail_free_valid    (fail_free_valid),
    .fail_free_tag      (fail_free_tag),
    .sweep_start        (sweep_start),
    .sweep_parent       (sweep_parent),
    .sweep_free_valid   (sweep_free_valid),
    .sweep_free_tag     (sweep_free_tag),
    .sweep_free_parent  (sweep_free_parent),
    .sweep_busy         (sweep_busy)
  );

  // CONTEXT
  cplt_context u_context (
    .clk         (core_clk),
    .write       (context_write),
    .write_tag   (context_write_tag),
    .write_data  (context_write_data),
    .read        (context_read),
    .read_tag    (context_read_tag),
    .read_data   (context_read_data),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[11:10])
  );

  // PARENT TABLE
  cplt_parent_table u_parent_table (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .scan_en            (scan_en),
    .parent_available   (parent_available),
    .parent_candidate   (parent_candidate),
    .parent_take        (parent_take),
    .all_free           (all_parents_free),
    .open_map           (parent_open),
    .freed_map          (parent_freed),
    .issue_valid        (parent_link_valid),
    .issue_index        (parent_link_index),
    .issue_last         (parent_issue_last),
    .release_free_valid (tag_free_valid),
    .release_free_index (tag_free_parent),
    .ingress_free_valid (ingress_free_valid),
    .ingress_free_index (ingress_free_parent),
    .sweep_free_valid   (sweep_free_valid),
    .sweep_free_index   (sweep_free_parent),
    .fail_free_valid    (fail_free_valid),
    .fail_free_index    (fail_free_parent),
    .fail_valid         (fail_valid),
    .fail_index         (fail_index),
    .fail_left          (fail_left),
    .fail_status        (fail_status),
    .ended_index        (ended_index),
    .ended_now          (parent_ended),
    .init_valid         (parent_init_valid),
    .init_index         (parent_init_index),
    .init_release       (parent_init_release),
    .init_left          (parent_init_left),
    .init_head          (issue_tag),
    .init_header        (parent_init_header),
    .update_valid       (parent_update_valid),
    .update_index       (parent_update_index),
    .update_release     (parent_update_release),
    .update_left        (parent_update_left),
    .update_head        (parent_update_head),
    .update_head_valid  (parent_update_head_valid),
    .update_ended       (parent_update_ended),
    .stamp_valid        (stamp_valid),
    .stamp_index        (stamp_index),
    .stamp_value        (stamp_sample),
    .forward_index      (parent_forward_index),
    .forward_release    (parent_forward_release),
    .forward_left       (parent_forward_left),
    .forward_head       (parent_forward_head),
    .forward_head_valid (parent_forward_head_valid),
    .forward_ended      (parent_forward_ended),
    .forward_failed     (parent_forward_failed),
    .forward_fail_left  (parent_forward_fail_left),
    .probe_index        (parent_probe_index),
    .probe_release      (parent_probe_release),
    .probe_left         (parent_probe_left),
    .probe_head         (parent_probe_head),
    .probe_head_valid   (parent_probe_head_valid),
    .probe_ended        (parent_probe_ended),
    .probe_stamp        (parent_probe_stamp),
    .probe_failed       (parent_probe_failed),
    .probe_fail_left    (parent_probe_fail_left),
    .probe_fail_status  (parent_probe_fail_status),
    .header_read        (header_read),
    .header_index       (header_index),
    .header_granted     (header_granted),
    .header_data        (header_data),
    .bist_active        (bist_active),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_fail          (bist_fail[9:8])
  );

  // INGRESS
  cplt_ingress u_ingress (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .scan_en            (scan_en),
    .cpl_in_valid       (cpl_in_valid),
    .cpl_in_sop         (cpl_in_sop),
    .cpl_in_eop         (cpl_in_eop),
    .cpl_in_hdr         (cpl_in_hdr),
    .cpl_in_data        (cpl_in_data),
    .cpl_in_credit      (cpl_in_credit),
    .cpl_in_active      (cpl_in_active),
    .context_read       (context_read),
    .context_tag        (context_read_tag),
    .context_data       (context_read_data),
    .tag_read           (ingress_tag),
    .tag_open           (ingress_tag_open),
    .tag_generation     (ingress_tag_generation),
    .tag_due            (ingress_tag_due),
    .tag_next           (ingress_tag_next),
    .tag_next_valid     (ingress_tag_next_valid),
    .tag_is_last        (ingress_tag_is_last),
    .update_valid       (tag_update_valid),
    .update_tag         (tag_update_tag),
    .update_due         (tag_update_due),
    .update_fail        (tag_update_fail),
    .free_valid         (tag_free_valid),
    .free_tag           (tag_free_tag),
    .sweep_free_valid   (sweep_free_valid),
    .sweep_free_tag     (sweep_free_tag),
    .init_valid         (tag_init_valid),
    .init_tag           (issue_tag),
    .ingress_free_valid (ingress_free_valid),
    .ingress_free_tag   (ingress_free_tag),
    .ingress_free_parent (ingress_free_parent),
    .ended_index        (ended_index),
    .parent_ended       (parent_ended),
    .fail_valid         (fail_valid),
    .fail_tag           (fail_tag),
    .fail_index         (fail_index),
    .fail_left          (fail_left),
    .fail_status        (fail_status),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_row          (write_row),
    .write_data         (write_data),
    .forward_valid      (forward_valid),
    .forward_data       (forward_data),
    .forward_meta       (forward_meta),
    .query_request      (query_request),
    .query_requester_id (query_requester_id),
    .stamp_valid        (stamp_valid),
    .stamp_index        (stamp_index),
    .wake_valid         (wake_valid),
    .wake_parent        (wake_parent),
    .dropped            (status_dropped),
    .idle               (ingress_idle)
  );

  // BUFFER
  cplt_buffer u_buffer (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_row       (write_row),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .read_accept     (read_accept),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[7:0]),
    .idle            (buffer_idle)
  );

  // MERGE AND EGRESS
  cplt_merge u_merge (
    .clk                       (core_clk),
    .rst_n                     (core_rst_n_sync),
    .scan_en                   (scan_en),
    .cfg_mps                   (cfg_mps),
    .cpl_out_valid             (cpl_out_valid),
    .cpl_out_sop               (cpl_out_sop),
    .cpl_out_eop               (cpl_out_eop),
    .cpl_out_hdr               (cpl_out_hdr),
    .cpl_out_data              (cpl_out_data),
    .cpl_out_credit            (cpl_out_credit),
    .cpl_out_active            (cpl_out_active),
    .cpl_out_pw_seq            (cpl_out_pw_seq),
    .cpl_out_pw_query_valid    (cpl_out_pw_query_valid),
    .cpl_out_pw_query_rid      (cpl_out_pw_query_rid),
    .cpl_out_pw_query_seq      (cpl_out_pw_query_seq),
    .cpl_out_pw_query_busy     (cpl_out_pw_query_busy),
    .forward_valid             (forward_valid),
    .forward_data              (forward_data),
    .forward_meta              (forward_meta),
    .query_request             (query_request),
    .query_requester_id        (query_requester_id),
    .stamp_sample              (stamp_sample),
    .wake_valid                (wake_valid),
    .wake_parent               (wake_parent),
    .link_valid                (parent_link_valid),
    .link_parent               (parent_link_index),
    .parent_open               (parent_open),
    .parent_freed              (parent_freed),
    .fail_valid                (fail_valid),
    .fail_tag                  (fail_tag),
    .fail_index                (fail_index),
    .parent_init_valid         (parent_init_valid),
    .parent_init_index         (parent_init_index),
    .parent_forward_index      (parent_forward_index),
    .parent_forward_release    (parent_forward_release),
    .parent_forward_left       (parent_forward_left),
    .parent_forward_head       (parent_forward_head),
    .parent_forward_head_valid (parent_forward_head_valid),
    .parent_forward_ended      (parent_forward_ended),
    .parent_forward_failed     (parent_forward_failed),
    .parent_forward_fail_left  (parent_forward_fail_left),
    .parent_probe_index        (parent_probe_index),
    .parent_probe_release      (parent_probe_release),
    .parent_probe_left         (parent_probe_left),
    .parent_probe_head         (parent_probe_head),
    .parent_probe_head_valid   (parent_probe_head_valid),
    .parent_probe_ended        (parent_probe_ended),
    .parent_probe_stamp        (parent_probe_stamp),
    .parent_probe_failed       (parent_probe_failed),
    .parent_probe_fail_left    (parent_probe_fail_left),
    .parent_probe_fail_status  (parent_probe_fail_status),
    .parent_update_valid       (parent_update_valid),
    .parent_update_index       (parent_update_index),
    .parent_update_release     (parent_update_release),
    .parent_update_left        (parent_update_left),
    .parent_update_head        (parent_update_head),
    .parent_update_head_valid  (parent_update_head_valid),
    .parent_update_ended       (parent_update_ended),
    .header_read               (header_read),
    .header_index              (header_index),
    .header_granted            (header_granted),
    .header_data               (header_data),
    .probe_tag                 (probe_tag),
    .probe_present             (probe_present),
    .probe_poisoned            (probe_poisoned),
    .probe_last_line           (probe_last_line),
    .probe_next_tag            (probe_next_tag),
    .probe_next_valid          (probe_next_valid),
    .probe_is_last             (probe_is_last),
    .present_valid             (present_valid),
    .present_tag               (present_tag),
    .present_line              (present_line),
    .present_poisoned          (present_poisoned),
    .tag_free_valid            (tag_free_valid),
    .tag_free_tag              (tag_free_tag),
    .tag_free_parent           (tag_free_parent),
    .failing_valid             (failing_valid),
    .failing_tag               (failing_tag),
    .fail_free_valid           (fail_free_valid),
    .fail_free_tag             (fail_free_tag),
    .fail_free_parent          (fail_free_parent),
    .sweep_start               (sweep_start),
    .sweep_busy                (sweep_busy),
    .sweep_parent              (sweep_parent),
    .read_valid                (read_valid),
    .read_bank                 (read_bank),
    .read_row                  (read_row),
    .read_accept               (read_accept),
    .read_data_valid           (read_data_valid),
    .read_data                 (read_data),
    .idle                      (merge_idle)
  );

  assign core_idle = splitter_idle & ingress_idle & buffer_idle & merge_idle & all_parents_free;

  // REGISTER RING NODE
  cplt_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n_sync),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_sync),
    .cfg_valid       (cfg_valid),
    .cfg_mrrs        (cfg_mrrs),
    .cfg_mps         (cfg_mps),
    .cfg_bist_enable (cfg_bist_enable),
    .status_dropped  (status_dropped),
    .core_idle       (core_idle),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_failed     (bist_failed)
  );

  // TEST ACCESS PORT AND MEMORY BIST
  cplt_tap u_tap (
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .test_mode     (test_mode),
    .bist_request  (bist_request),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .bist_refused  (bist_refused),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .bist_fail_map (bist_fail_map)
  );

  cplt_mbist u_mbist (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .bist_request_async (bist_request),
    .bist_enable        (cfg_bist_enable),
    .core_idle          (core_idle),
    .bist_claim         (bist_claim),
    .bist_active        (bist_active),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_fail          (bist_fail),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_failed        (bist_failed),
    .bist_fail_map      (bist_fail_map),
    .bist_refused       (bist_refused)
  );

  // SCAN
  // Chains are stitched after placement, so the outputs are tied low here and scan_in has no load yet.
  assign scan_out = '0;

endmodule
