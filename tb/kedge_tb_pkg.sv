// Testbench types and the CRC-32C reference
package kedge_tb_pkg;

  // sizes
  localparam int D = kedge_pkg::DESTS_PER_PART;
  localparam int PARTS = 8;
  localparam int DESTS = PARTS * D;
  localparam int MAP_SIZE = 128;
  localparam int PAGE_BEATS = 32;
  localparam int PAGE_LIMIT = 32 - (D - 1);
  localparam int MAX_THRESHOLD = 512;
  localparam int KEYS_PER_INDEX = 4;

  // row states
  localparam int ROW_QUEUED = 0;
  localparam int ROW_SENDING = 1;
  localparam int ROW_TAKEN = 2;
  localparam int ROW_SEEN = 3;
  localparam int ROW_CUT = 4;
  localparam int ROW_DROPPED = 5;

  typedef struct {
    int port;
    int port_seq;
    int length;
    int last_bytes;
    int sent;
    bit cfg;
    int base;
    longint not_before;
    int pause_at;
    int pause_len;
    logic [15:0] user;
    longint accepted;
    longint finished;
    int index;
    int dest;
    logic [255:0] allowed;
    bit resolved;
    int state;
    int epoch;
    longint seen_at;
    int seen_dest;
    int frame_pos;
  } row_t;

  typedef struct {
    longint at;
    int index;
    int old_dest;
    int new_dest;
  } map_write_t;

  typedef struct {
    longint at;
    int value;
  } setting_t;

  typedef struct {
    logic [31:0] data;
    longint not_before;
  } credit_t;

  // reflected CRC-32C, one byte at a time
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int b = 0; b < 8; b++) begin
      next = next[0] ? ((next >> 1) ^ 32'h82F63B78) : (next >> 1);
    end
    return next;
  endfunction

  function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [127:0] beat);
    logic [31:0] next;
    next = crc;
    for (int k = 0; k < 16; k++) begin
      next = crc_byte(next, beat[8*k +: 8]);
    end
    return next;
  endfunction

  function automatic logic [31:0] key_hash(logic [63:0] key);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int k = 0; k < 8; k++) begin
      crc = crc_byte(crc, key[8*k +: 8]);
    end
    return ~crc;
  endfunction

  function automatic int row_bytes(int length, int last_bytes);
    return 16 * (length - 1) + last_bytes;
  endfunction

  function automatic logic [31:0] credit_beat(int dest, int count);
    logic [31:0] beat;
    beat = {$urandom} & 32'hFFFF0000;
    beat[7:0] = dest[7:0];
    beat[15:8] = count[7:0];
    return beat;
  endfunction

  function automatic logic [127:0] command(logic [7:0] opcode, int index, int value);
    logic [127:0] beat;
    beat = {$urandom, $urandom, $urandom, $urandom};
    beat[7:0] = opcode;
    beat[14:8] = index[6:0];
    beat[47:32] = value[15:0];
    return beat;
  endfunction

endpackage
