/^  assign tag_available = |group_any;$/c\
  logic took_last;\
\
  always_ff @(posedge clk) begin\
    if (!rst_n) begin\
      took_last <= 1'b0;\
    end else begin\
      took_last <= tag_take;\
    end\
  end\
\
  assign tag_available = |group_any & !took_last;
