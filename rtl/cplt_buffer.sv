// Reassembly buffer: four banks of two macros, each with a two-entry write queue.
module cplt_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_row,
  input  logic [511:0] write_data,

  input  logic         read_valid,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_row,
  output logic         read_accept,
  output logic         read_data_valid,
  output logic [511:0] read_data,

  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [7:0]   bist_fail,

  output logic         idle
);

  // WRITE QUEUES
  logic [7:0]   queue_row   [4][2];
  logic [511:0] queue_data  [4][2];
  logic         queue_clock [4][2];
  logic         write_pointer [4];
  logic         read_pointer  [4];
  logic [1:0]   queue_count   [4];
  logic [3:0]   enqueue;
  logic [3:0]   read_here;
  logic [3:0]   bank_read;
  logic [3:0]   bank_write;
  logic [3:0]   queue_full;
  logic [3:0]   queue_empty;

  // MACRO PORTS
  logic [3:0]   macro_ce;
  logic [3:0]   macro_we;
  logic [7:0]   macro_addr  [4];
  logic [511:0] macro_wdata [4];
  logic [511:0] macro_rdata [4];

  // READ PIPELINE
  logic         read_pending;
  logic [1:0]   pending_bank;
  logic         pending_hit;
  logic         pending_entry;
  logic [511:0] read_word;
  logic         read_clock;

  // BANK ARBITRATION
  // The read goes first unless the queue is full. A full queue writes, so it always has room for the one line
  // that ingress can send a cycle and ingress never waits for the buffer.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign enqueue[b]     = write_valid & (write_bank == 2'(b));
    assign read_here[b]   = read_valid & (read_bank == 2'(b));
    assign queue_full[b]  = queue_count[b] == 2'd2;
    assign queue_empty[b] = queue_count[b] == 2'd0;
    assign bank_read[b]   = read_here[b] & !queue_full[b];
    assign bank_write[b]  = !queue_empty[b] & !bank_read[b];

    assign macro_ce[b]    = bank_read[b] | bank_write[b];
    assign macro_we[b]    = bank_write[b];
    assign macro_addr[b]  = bank_read[b] ? read_row : queue_row[b][read_pointer[b]];
    assign macro_wdata[b] = queue_data[b][read_pointer[b]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[b] <= 1'b0;
        read_pointer[b]  <= 1'b0;
        queue_count[b]   <= 2'd0;
      end else begin
        write_pointer[b] <= write_pointer[b] ^ enqueue[b];
        read_pointer[b]  <= read_pointer[b] ^ bank_write[b];
        queue_count[b]   <= queue_count[b] + {1'b0, enqueue[b]} - {1'b0, bank_write[b]};
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      cplt_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (enqueue[b] & (write_pointer[b] == 1'(e))),
        .scan_en   (scan_en),
        .gated_clk (queue_clock[b][e])
      );

      logic [7:0]   entry_row;
      logic [511:0] entry_data;

      always_ff @(posedge queue_clock[b][e]) begin
        entry_row  <= write_row;
        entry_data <= write_data;
      end

      assign queue_row[b][e]  = entry_row;
      assign queue_data[b][e] = entry_data;
    end
  end

  assign read_accept = read_valid & !queue_full[read_bank];

  // READ DATA
  // A read accepted with a line still queued takes the queue entry. The entry cannot be overwritten before the
  // end of the next cycle, because a queue that accepts a read holds at most that one entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_pending    <= read_accept;
      read_data_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      pending_bank  <= read_bank;
      pending_hit   <= (queue_count[read_bank] == 2'd1) & (queue_row[read_bank][read_pointer[read_bank]] == read_row);
      pending_entry <= read_pointer[read_bank];
    end
  end

  assign read_word = pending_hit ? queue_data[pending_bank][pending_entry] : macro_rdata[pending_bank];

  cplt_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_word;
  end

  assign idle = (&queue_empty) & !read_pending & !read_data_valid;

  // MACROS
  cplt_sram_256x256 u_bank0_lo (
    .clk         (clk),
    .ce          (macro_ce[0]),
    .we          (macro_we[0]),
    .addr        (macro_addr[0]),
    .wdata       (macro_wdata[0][255:0]),
    .rdata       (macro_rdata[0][255:0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[0])
  );

  cplt_sram_256x256 u_bank0_hi (
    .clk         (clk),
    .ce          (macro_ce[0]),
    .we          (macro_we[0]),
    .addr        (macro_addr[0]),
    .wdata       (macro_wdata[0][511:256]),
    .rdata       (macro_rdata[0][511:256]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1])
  );

  cplt_sram_256x256 u_bank1_lo (
    .clk         (clk),
    .ce          (macro_ce[1]),
    .we          (macro_we[1]),
    .addr        (macro_addr[1]),
    .wdata       (macro_wdata[1][255:0]),
    .rdata       (macro_rdata[1][255:0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[2])
  );

  cplt_sram_256x256 u_bank1_hi (
    .clk         (clk),
    .ce          (macro_ce[1]),
    .we          (macro_we[1]),
    .addr        (macro_addr[1]),
    .wdata       (macro_wdata[1][511:256]),
    .rdata       (macro_rdata[1][511:256]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[3])
  );

  cplt_sram_256x256 u_bank2_lo (
    .clk         (clk),
    .ce          (macro_ce[2]),
    .we          (macro_we[2]),
    .addr        (macro_addr[2]),
    .wdata       (macro_wdata[2][255:0]),
    .rdata       (macro_rdata[2][255:0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[4])
  );

  cplt_sram_256x256 u_bank2_hi (
    .clk         (clk),
    .ce          (macro_ce[2]),
    .we          (macro_we[2]),
    .addr        (macro_addr[2]),
    .wdata       (macro_wdata[2][511:256]),
    .rdata       (macro_rdata[2][511:256]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[5])
  );

  cplt_sram_256x256 u_bank3_lo (
    .clk         (clk),
    .ce          (macro_ce[3]),
    .we          (macro_we[3]),
    .addr        (macro_addr[3]),
    .wdata       (macro_wdata[3][255:0]),
    .rdata       (macro_rdata[3][255:0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[6])
  );

  cplt_sram_256x256 u_bank3_hi (
    .clk         (clk),
    .ce          (macro_ce[3]),
    .we          (macro_we[3]),
    .addr        (macro_addr[3]),
    .wdata       (macro_wdata[3][511:256]),
    .rdata       (macro_rdata[3][511:256]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[7])
  );

endmodule
