package kedge_pkg;

  // sizing
  localparam int DESTS_PER_PART = 12;
  localparam int PARTS = 8;
  localparam int DESTS = PARTS * DESTS_PER_PART;
  localparam int DEST_W = $clog2(DESTS);
  localparam int LOCAL_W = $clog2(DESTS_PER_PART);

  // pages and banks
  localparam int PAGES = 32;
  localparam int PAGE_W = 5;
  localparam int PAGE_BEATS = 32;
  localparam int BANKS = 4;
  localparam int BANK_ADDR_W = 8;
  localparam int PAGE_CAP = PAGES - (DESTS_PER_PART - 1);

  // map and streams
  localparam int MAP_ENTRIES = 128;
  localparam int DATA_W = 128;
  localparam int USER_W = 16;

  // lane and slot flow control
  localparam int LANE_FIFO_DEPTH = 8;
  localparam int SLOT_FIFO_DEPTH = 6;

  // scan chains
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_W = PARTS * PART_CHAINS + TOP_CHAINS;

  // configuration opcodes
  localparam logic [7:0] OP_NOP = 8'd0;
  localparam logic [7:0] OP_MAP = 8'd1;
  localparam logic [7:0] OP_THRESHOLD = 8'd2;
  localparam logic [7:0] OP_TIMEOUT = 8'd3;
  localparam logic [7:0] OP_PRESCALER = 8'd4;

  // CRC-32C, reflected, over the low bytes of a beat, byte 0 first
  localparam logic [31:0] CRC32C_POLY = 32'h82F63B78;

  function automatic logic [31:0] crc32c_next(
    input logic [31:0] crc,
    input logic [DATA_W-1:0] data,
    input int bytes
  );
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < DATA_W / 8; i++) begin
      if (i < bytes) begin
        value = value ^ {24'd0, data[8*i +: 8]};
        for (int b = 0; b < 8; b++) begin
          value = value[0] ? ((value >> 1) ^ CRC32C_POLY) : (value >> 1);
        end
      end
    end
    return value;
  endfunction

endpackage
