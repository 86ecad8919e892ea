// Rows at the FIFO head, for a module that defines HEAD_POP and HEAD_RULE
  reg       row_on = 1'b0;
  reg [3:0] row_dest;
  reg [3:0] row_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_on <= 1'b0;
    end else if (`HEAD_POP && !head_cfg) begin
      if (head_first) begin
        row_on <= !head_last;
        row_dest <= head_dest;
        row_left <= head_beats;
      end else begin
        row_left <= row_left - 4'd1;
        if (head_last) begin
          row_on <= 1'b0;
        end
      end
    end
  end

  always @* begin
    if (rst_n && head_valid) begin
      if (head_cfg) begin
        `HEAD_RULE (!row_on);
      end else if (head_first) begin
        `HEAD_RULE (!row_on);
        `HEAD_RULE (head_dest < D);
        `HEAD_RULE (head_last == (head_beats == 4'd0));
        `HEAD_RULE (((head_row_bytes - 9'd1) >> 4) == {5'd0, head_beats});
      end else begin
        `HEAD_RULE (row_on);
        `HEAD_RULE (head_dest == row_dest);
        `HEAD_RULE (head_last == (row_left == 4'd1));
      end
    end
  end

`undef HEAD_POP
`undef HEAD_RULE
