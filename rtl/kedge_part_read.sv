// Read engine of the partition.
// On a grant it looks up the destination's oldest sealed page and its descriptor, puts
// the header into the output register at the next edge and reads payload beat 0 in the
// same cycle, so that the payload follows the header directly. Then it reads one beat a
// cycle through the bank mux while slot credits last, and ends the frame with the CRC-32C
// trailer, which is computed from the output register.
module kedge_part_read
  import kedge_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // grant from the seal arbiter
  input  logic                              grant_valid,
  input  logic [LOCAL_W-1:0]                grant_dest,
  output logic                              grant_start,
  output logic [LOCAL_W-1:0]                grant_local,
  input  logic [PAGE_W-1:0]                 grant_page,
  output logic                              head_busy,

  // page descriptors from the row pipeline
  input  logic                              desc_write,
  input  logic [PAGE_W-1:0]                 desc_page,
  input  logic [5:0]                        desc_beats,
  input  logic [9:0]                        desc_bytes,
  input  logic [5:0]                        desc_rows,
  input  logic [PAGE_BEATS-1:0]             desc_map,
  input  logic [15:0]                       desc_seq,

  // banks
  output logic [BANKS-1:0]                  read_request,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0] read_address,
  input  logic [BANKS-1:0][DATA_W-1:0]      read_data,

  // page release
  output logic                              release_valid,
  output logic [PAGE_W-1:0]                 release_page,
  output logic [LOCAL_W-1:0]                release_dest,

  // egress slot
  output logic                              out_valid,
  output logic                              out_last,
  output logic [DATA_W-1:0]                 out_data,
  input  logic                              out_credit,

  input  logic [2:0]                        cfg_index
);

  localparam int DESC_W = 6 + 10 + 6 + PAGE_BEATS + 16;
  localparam int CRC_IN_W = 32 + DATA_W;

  // The CRC step over one beat is linear in the old CRC and the beat, so every CRC bit
  // is the parity of a fixed set of input bits. The sets are taken from the package's
  // bit-serial function at elaboration, and each bit becomes one balanced XOR tree
  // instead of a chain of 128 byte steps.
  function automatic logic [32*CRC_IN_W-1:0] crc_masks();
    logic [32*CRC_IN_W-1:0] masks;
    logic [CRC_IN_W-1:0]    unit;
    logic [31:0]            column;
    masks = '0;
    for (int i = 0; i < CRC_IN_W; i++) begin
      unit = '0;
      unit[i] = 1'b1;
      column = crc32c_next(unit[31:0], unit[CRC_IN_W-1:32], DATA_W / 8);
      for (int j = 0; j < 32; j++) begin
        masks[j*CRC_IN_W+i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [32*CRC_IN_W-1:0] CRC_MASKS = crc_masks();

  // input registers
  logic               grant_q;
  logic [LOCAL_W-1:0] grant_dest_q;
  logic               credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      grant_dest_q <= '0;
      credit_q <= 1'b0;
    end else begin
      grant_q <= grant_valid;
      grant_dest_q <= grant_dest;
      credit_q <= out_credit;
    end
  end

  assign grant_local = grant_dest_q;

  // page descriptors
  logic [PAGES-1:0][DESC_W-1:0] descriptors;

  for (genvar p = 0; p < PAGES; p++) begin : g_desc
    logic              desc_clk;
    logic [DESC_W-1:0] entry;

    kedge_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (desc_write && (desc_page == PAGE_W'(p))),
      .scan_en   (scan_en),
      .gated_clk (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      entry <= {desc_seq, desc_map, desc_rows, desc_bytes, desc_beats};
    end

    assign descriptors[p] = entry;
  end

  // engine state
  logic                  busy;
  logic                  header_wait;
  logic [PAGE_W-1:0]     page;
  logic [LOCAL_W-1:0]    dest;
  logic [5:0]            beats;
  logic [5:0]            next_read;
  logic                  trailer_done;
  logic [3:0]            credits;
  logic                  stage_valid;
  logic                  stage_trailer;
  logic [BANKS-1:0]      stage_bank;
  logic                  release_pending;
  logic [31:0]           crc;

  assign head_busy = busy;
  assign grant_start = grant_q & ~busy;

  // header of the granted page
  logic [15:0]           grant_seq;
  logic [PAGE_BEATS-1:0] grant_map;
  logic [5:0]            grant_rows;
  logic [9:0]            grant_bytes;
  logic [5:0]            grant_beats;
  logic [15:0]           global_dest;
  logic [DATA_W-1:0]     header;

  assign {grant_seq, grant_map, grant_rows, grant_bytes, grant_beats} = descriptors[grant_page];
  assign global_dest = (16'(cfg_index) * 16'(DESTS_PER_PART)) + 16'(grant_dest_q);
  assign header = {32'd0, grant_map, 2'b00, grant_rows, 2'b00, grant_beats, 6'd0, grant_bytes, grant_seq, global_dest};

  // issue
  logic       credit_one;
  logic       credit_two;
  logic       send_header;
  logic       header_done;
  logic       read_now;
  logic       trailer_now;
  logic       last_read;
  logic [1:0] read_bank;
  logic [1:0] spend;

  assign credit_one = (credits != 4'd0);
  assign credit_two = (credits > 4'd1);

  always_comb begin
    send_header = 1'b0;
    header_done = 1'b0;
    read_now = 1'b0;
    trailer_now = 1'b0;
    last_read = 1'b0;
    if (grant_start) begin
      send_header = credit_one;
      read_now = credit_two;
      last_read = (grant_beats == 6'd1);
    end else if (busy) begin
      send_header = header_wait & credit_one;
      header_done = ~header_wait | send_header;
      read_now = header_done & (next_read != beats) & (send_header ? credit_two : credit_one);
      trailer_now = ~header_wait & (next_read == beats) & ~trailer_done & credit_one;
      last_read = (next_read + 6'd1 == beats);
    end
  end

  assign read_bank = grant_start ? 2'd0 : next_read[1:0];
  assign spend = {1'b0, send_header} + {1'b0, read_now} + {1'b0, trailer_now};

  // The first read address comes straight from the grant register through the list
  // head, with no register in between, so that beat 0 is read in the grant cycle.
  for (genvar b = 0; b < BANKS; b++) begin : g_read
    assign read_request[b] = read_now & (read_bank == 2'(b));
    if (b == 0) begin : g_first
      assign read_address[b] = grant_start ? {grant_page, 3'd0} : {page, next_read[4:2]};
    end else begin : g_other
      assign read_address[b] = {page, next_read[4:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      header_wait <= 1'b0;
      page <= '0;
      dest <= '0;
      beats <= '0;
      next_read <= '0;
      trailer_done <= 1'b0;
      credits <= 4'(SLOT_FIFO_DEPTH);
      stage_valid <= 1'b0;
      stage_trailer <= 1'b0;
      stage_bank <= '0;
      release_pending <= 1'b0;
    end else begin
      credits <= credits - {2'b00, spend} + {3'b000, credit_q};
      stage_valid <= read_now | trailer_now;
      stage_trailer <= trailer_now;
      stage_bank <= read_request;
      release_pending <= read_now & last_read;
      if (grant_start) begin
        busy <= 1'b1;
        header_wait <= ~send_header;
        page <= grant_page;
        dest <= grant_dest_q;
        beats <= grant_beats;
        next_read <= {5'd0, read_now};
        trailer_done <= 1'b0;
      end else begin
        if (send_header) begin
          header_wait <= 1'b0;
        end
        if (read_now) begin
          next_read <= next_read + 6'd1;
        end
        if (trailer_now) begin
          trailer_done <= 1'b1;
        end
        if (out_valid && out_last) begin
          busy <= 1'b0;
        end
      end
    end
  end

  assign release_valid = release_pending;
  assign release_page = page;
  assign release_dest = dest;

  // output register
  logic [DATA_W-1:0] bank_beat;
  logic [31:0]       crc_step;
  logic [31:0]       crc_now;
  logic [DATA_W-1:0] trailer;
  logic              out_load;
  logic              out_clk;

  always_comb begin
    bank_beat = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_beat = bank_beat | (read_data[b] & {DATA_W{stage_bank[b]}});
    end
  end

  for (genvar j = 0; j < 32; j++) begin : g_crc
    assign crc_step[j] = ^({out_data, crc} & CRC_MASKS[j*CRC_IN_W +: CRC_IN_W]);
  end

  assign crc_now = (out_valid && !out_last) ? crc_step : crc;
  assign trailer = {96'd0, ~crc_now};
  assign out_load = grant_start | stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      crc <= '1;
    end else begin
      out_valid <= send_header | stage_valid;
      out_last <= stage_valid & stage_trailer;
      if (grant_start) begin
        crc <= '1;
      end else begin
        crc <= crc_now;
      end
    end
  end

  kedge_clock_gate u_out_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (grant_start) begin
      out_data <= header;
    end else if (stage_trailer) begin
      out_data <= trailer;
    end else begin
      out_data <= bank_beat;
    end
  end

endmodule
