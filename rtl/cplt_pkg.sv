// Sizes and header field positions shared by the completion tracker units.
package cplt_pkg;

  // SIZES
  localparam int NUM_TAGS    = 192;
  localparam int NUM_PARENTS = 128;
  localparam int CREDITS_IN  = 8;
  localparam int SCAN_CHAINS = 40;
  localparam int TAG_BITS    = 8;
  localparam int PARENT_BITS = 7;

  // CONTEXT WORD
  // Addresses are kept as bits 12:2 of the byte address, which is enough because a read spans at most 4 KB.
  typedef struct packed {
    logic [2:0]  spare;
    logic [6:0]  parent;
    logic [10:0] left_at_start; // dwords from the piece start to the read end
    logic [10:0] piece_end;     // address bits 12:2 after the last byte of the piece
    logic [2:0]  tc;
    logic [2:0]  attr;
    logic [9:0]  requester_tag;
    logic [15:0] requester_id;
  } context_t;

  // REQUESTER FIELDS OF AN EGRESS HEADER
  typedef struct packed {
    logic [2:0]  tc;
    logic [2:0]  attr;
    logic [9:0]  requester_tag;
    logic [15:0] requester_id;
  } requester_t;

  // PARENT HEADER WORD
  typedef struct packed {
    logic [95:0] spare;
    logic [2:0]  tc;
    logic [2:0]  attr;
    logic [9:0]  requester_tag;
    logic [15:0] requester_id;
  } parent_header_t;

  // FORWARD COPY OF A LINE
  typedef struct packed {
    logic [TAG_BITS-1:0]    tag;
    logic [PARENT_BITS-1:0] parent;
    logic [10:0]            address;          // first dword of the line that the completion carries
    logic [10:0]            completion_end;   // dword after the completion's payload
    logic [10:0]            piece_end;
    logic [TAG_BITS-1:0]    next_tag;
    logic                   next_valid;
    logic                   is_last;
    logic                   first;            // first line of its completion
    logic                   poisoned;
    logic                   relaxed;
    logic [15:0]            requester_id;
    logic [9:0]             requester_tag;
    logic [2:0]             attr;
    logic [2:0]             tc;
  } forward_meta_t;

endpackage
