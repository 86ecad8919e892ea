// Ingress row port: input register with skid, row parser, key hash and map read.
// The parser makes every row exactly its declared length. An early tlast is
// followed by zero beats while tready is held low, and beats past the declared
// length are dropped up to tlast. The row stage then asks the lane arbiters
// for its lane, and a granted beat goes onto this port's broadcast bus. On
// row0 a flagged row is a configuration row: each beat is a command, and
// threshold and timeout commands go to all eight lanes as settings beats.
module kedge_ingress
  import kedge_pkg::*;
#(
  parameter bit CONFIG_PORT = 1'b0
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // row port
  input  logic               row_tvalid,
  output logic               row_tready,
  input  logic [DATA_W-1:0]  row_tdata,
  input  logic [8:0]         row_tuser,
  input  logic               row_tlast,

  // map lookup
  output logic [6:0]         map_index,
  input  logic [DEST_W-1:0]  map_entry,

  // commands of configuration rows
  output logic               command_valid,
  output logic [7:0]         command_opcode,
  output logic [6:0]         command_index,
  output logic [15:0]        command_value,

  // lane arbitration
  output logic [PARTS-1:0]   lane_request,
  output logic               request_last,
  input  logic [PARTS-1:0]   lane_grant,

  // broadcast bus
  output logic [PARTS-1:0]   bus_take,
  output logic               bus_first,
  output logic               bus_last,
  output logic               bus_cfg,
  output logic [LOCAL_W-1:0] bus_dest,
  output logic [3:0]         bus_beats,
  output logic [3:0]         bus_bytes,
  output logic [DATA_W-1:0]  bus_data
);

  localparam int LANE_W = DEST_W - LOCAL_W;
  localparam int SIDE_W = 9;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_DROP = 2'd2;

  logic               open;

  logic               accept;
  logic               pop;
  logic               main_valid;
  logic               main_load;
  logic               main_valid_next;
  logic [DATA_W-1:0]  main_data;
  logic [SIDE_W-1:0]  main_side;
  logic               main_last;
  logic               main_clk;
  logic               skid_valid;
  logic               skid_load;
  logic               skid_valid_next;
  logic [DATA_W-1:0]  skid_data;
  logic [SIDE_W-1:0]  skid_side;
  logic               skid_last;
  logic               skid_clk;

  logic               track_in_row;
  logic [3:0]         track_index;
  logic [3:0]         track_length;
  logic [3:0]         accept_index;
  logic [3:0]         accept_length;
  logic               early_last;
  logic               hold;
  logic               hold_next;

  logic               parse_in_row;
  logic               parse_pad;
  logic               parse_cut;
  logic [3:0]         parse_left;
  logic [1:0]         parse_kind;
  logic [1:0]         head_kind;
  logic [1:0]         beat_kind;
  logic               emit_valid;
  logic               emit_first;
  logic               emit_last;
  logic [DATA_W-1:0]  emit_data;
  logic               settings;
  logic               step;
  logic               pad_done;
  logic               to_stage;
  logic               to_header;

  logic               stage_valid;
  logic               stage_first;
  logic               stage_last;
  logic               stage_cfg;
  logic [3:0]         stage_beats;
  logic [3:0]         stage_bytes;
  logic [LOCAL_W-1:0] stage_dest;
  logic [PARTS-1:0]   stage_want;
  logic [PARTS-1:0]   stage_sent;
  logic [DATA_W-1:0]  stage_data;
  logic               stage_leave;
  logic               stage_ready;
  logic               stage_clk;
  logic               header_clk;
  logic               bus_clk;

  // port opens one cycle after reset
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else begin
      open <= 1'b1;
    end
  end

  // input register and skid
  assign accept = row_tvalid & row_tready;
  assign main_load = skid_valid ? pop : accept & (~main_valid | pop);
  assign skid_load = ~skid_valid & accept & main_valid & ~pop;
  assign main_valid_next = skid_valid | accept | (main_valid & ~pop);
  assign skid_valid_next = skid_valid ? ~pop : skid_load;

  kedge_clock_gate u_main_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_data <= skid_data;
      main_side <= skid_side;
      main_last <= skid_last;
    end else begin
      main_data <= row_tdata;
      main_side <= row_tuser;
      main_last <= row_tlast;
    end
  end

  kedge_clock_gate u_skid_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= row_tdata;
    skid_side <= row_tuser;
    skid_last <= row_tlast;
  end

  // Track row positions at the pins, so that tready can drop in the cycle
  // after an early tlast and stay low until the parser has made the padding.
  assign accept_index = track_in_row ? track_index : 4'd0;
  assign accept_length = track_in_row ? track_length : row_tuser[3:0];
  assign early_last = row_tlast & (accept_index < accept_length);
  assign hold_next = pad_done ? 1'b0 : hold | (accept & early_last);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      track_in_row <= 1'b0;
      track_index <= 4'd0;
      track_length <= 4'd0;
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
      if (accept) begin
        track_in_row <= ~row_tlast;
        track_index <= (accept_index == 4'd15) ? 4'd15 : accept_index + 4'd1;
        track_length <= accept_length;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      row_tready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      row_tready <= open & ~skid_valid_next & ~hold_next;
    end
  end

  // row parser
  assign head_kind = !main_side[8] ? KIND_DATA : (CONFIG_PORT ? KIND_CONFIG : KIND_DROP);
  assign beat_kind = (parse_in_row | parse_pad) ? parse_kind : head_kind;
  assign emit_valid = parse_pad | (~parse_cut & main_valid);
  assign emit_first = ~parse_pad & ~parse_in_row;
  assign emit_last = (parse_pad | parse_in_row) ? parse_left == 4'd1 : main_side[3:0] == 4'd0;
  assign emit_data = parse_pad ? '0 : main_data;
  assign settings = beat_kind == KIND_CONFIG && (emit_data[7:0] == OP_THRESHOLD || emit_data[7:0] == OP_TIMEOUT);
  assign step = parse_cut ? main_valid : emit_valid & stage_ready;
  assign pop = step & ~parse_pad;
  assign pad_done = step & parse_pad & parse_left == 4'd1;
  assign to_stage = step & ~parse_cut & (beat_kind == KIND_DATA | settings);
  assign to_header = to_stage & (emit_first | settings);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      parse_in_row <= 1'b0;
      parse_pad <= 1'b0;
      parse_cut <= 1'b0;
      parse_left <= 4'd0;
      parse_kind <= KIND_DATA;
    end else if (step) begin
      if (parse_pad) begin
        parse_left <= parse_left - 4'd1;
        if (parse_left == 4'd1) begin
          parse_pad <= 1'b0;
          parse_in_row <= 1'b0;
        end
      end else if (parse_cut) begin
        parse_cut <= ~main_last;
      end else if (!parse_in_row) begin
        parse_kind <= head_kind;
        if (main_side[3:0] == 4'd0) begin
          parse_cut <= ~main_last;
        end else begin
          parse_in_row <= 1'b1;
          parse_left <= main_side[3:0];
          parse_pad <= main_last;
        end
      end else if (parse_left == 4'd1) begin
        parse_in_row <= 1'b0;
        parse_cut <= ~main_last;
      end else begin
        parse_left <= parse_left - 4'd1;
        parse_pad <= main_last;
      end
    end
  end

  // The index bits are linear in the key, so each is the parity of a fixed set of
  // key bits plus a constant from the initial value. The sets come from the
  // bit-serial function at elaboration; the serial form mapped to a chain of 26 XOR
  // gates that missed the cycle by 500 ps at placement.
  function automatic logic [7*64-1:0] hash_masks();
    logic [7*64-1:0]   masks;
    logic [DATA_W-1:0] unit;
    logic [31:0]       column;
    masks = '0;
    for (int i = 0; i < 64; i++) begin
      unit = '0;
      unit[i] = 1'b1;
      column = crc32c_next(32'd0, unit, 8);
      for (int j = 0; j < 7; j++) begin
        masks[j*64+i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [7*64-1:0] HASH_MASKS = hash_masks();
  localparam logic [31:0] HASH_CONSTANT = crc32c_next(32'hFFFF_FFFF, '0, 8);

  // key hash
  for (genvar j = 0; j < 7; j++) begin : g_hash
    assign map_index[j] = ~(^(main_data[63:0] & HASH_MASKS[j*64 +: 64]) ^ HASH_CONSTANT[j]);
  end

  // commands
  if (CONFIG_PORT) begin : g_command
    assign command_valid = step & ~parse_cut & beat_kind == KIND_CONFIG;
    assign command_opcode = emit_data[7:0];
    assign command_index = emit_data[14:8];
    assign command_value = emit_data[47:32];
  end else begin : g_no_command
    assign command_valid = 1'b0;
    assign command_opcode = 8'd0;
    assign command_index = 7'd0;
    assign command_value = 16'd0;
  end

  // row stage
  assign lane_request = stage_valid ? stage_want & ~stage_sent : '0;
  assign request_last = stage_last;
  assign stage_leave = stage_valid && (stage_want & ~stage_sent & ~lane_grant) == '0;
  assign stage_ready = ~stage_valid | stage_leave;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_sent <= '0;
    end else begin
      stage_valid <= to_stage | (stage_valid & ~stage_leave);
      if (to_stage | stage_leave) begin
        stage_sent <= '0;
      end else begin
        stage_sent <= stage_sent | lane_grant;
      end
    end
  end

  kedge_clock_gate u_stage_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (to_stage),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_first <= emit_first | settings;
    stage_last <= emit_last | settings;
    stage_cfg <= settings;
    stage_data <= emit_data;
  end

  kedge_clock_gate u_header_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (to_header),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    stage_beats <= main_side[3:0];
    stage_bytes <= main_side[7:4];
    if (settings) begin
      stage_dest <= '0;
      stage_want <= '1;
    end else begin
      stage_dest <= map_entry[LOCAL_W-1:0];
      stage_want <= PARTS'(1) << map_entry[DEST_W-1 -: LANE_W];
    end
  end

  // broadcast bus
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bus_take <= '0;
    end else begin
      bus_take <= lane_grant;
    end
  end

  kedge_clock_gate u_bus_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (|lane_grant),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_first <= stage_first;
    bus_last <= stage_last;
    bus_cfg <= stage_cfg;
    bus_dest <= stage_dest;
    bus_beats <= stage_beats;
    bus_bytes <= stage_bytes;
    bus_data <= stage_data;
  end

endmodule
