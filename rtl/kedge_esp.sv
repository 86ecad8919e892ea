module kedge_esp
  import kedge_pkg::*;
(
  input  logic               core_clk,
  input  logic               ref_clk,
  input  logic               core_rst_n,
  input  logic               ref_rst_n,

  // ingress row ports
  input  logic               row0_tvalid,
  output logic               row0_tready,
  input  logic [DATA_W-1:0]  row0_tdata,
  input  logic [USER_W-1:0]  row0_tuser,
  input  logic               row0_tlast,
  input  logic               row1_tvalid,
  output logic               row1_tready,
  input  logic [DATA_W-1:0]  row1_tdata,
  input  logic [USER_W-1:0]  row1_tuser,
  input  logic               row1_tlast,

  // credit return
  input  logic               cr_tvalid,
  output logic               cr_tready,
  input  logic [31:0]        cr_tdata,

  // transport
  output logic               tx0_tvalid,
  input  logic               tx0_tready,
  output logic [DATA_W-1:0]  tx0_tdata,
  output logic               tx0_tlast,
  output logic               tx1_tvalid,
  input  logic               tx1_tready,
  output logic [DATA_W-1:0]  tx1_tdata,
  output logic               tx1_tlast,

  // scan
  input  logic               scan_en,
  input  logic [SCAN_W-1:0]  scan_in,
  output logic [SCAN_W-1:0]  scan_out,
  input  logic               scan_ref_in,
  output logic               scan_ref_out
);

  localparam int D = DESTS_PER_PART;
  localparam int COLUMNS = PARTS / 2;

  // resets
  logic                           ref_reset_n;
  logic                           ports_open;
  logic                           row0_ready;
  logic                           row1_ready;
  logic                           credit_ready;
  logic                           tx0_valid;
  logic                           tx1_valid;
  logic                           west_rst_n;
  logic                           centre_rst_n;
  logic                           tick_sync_rst_n;
  logic                           east_rst_n;
  logic [PARTS-1:0]               slot_rst_n;
  logic [PARTS-1:0]               part_rst_n;

  // ingress and configuration
  logic [6:0]                     map0_index;
  logic [6:0]                     map1_index;
  logic [DEST_W-1:0]              map0_entry;
  logic [DEST_W-1:0]              map1_entry;
  logic                           command_valid;
  logic [7:0]                     command_opcode;
  logic [6:0]                     command_index;
  logic [15:0]                    command_value;
  logic                           map_write;
  logic [6:0]                     map_index;
  logic [DEST_W-1:0]              map_entry;
  logic                           prescaler_write;
  logic [15:0]                    prescaler_value;
  logic                           cfg_tick;

  // ingress crossbar
  logic [1:0][PARTS-1:0]          lane_request;
  logic [1:0][PARTS-1:0]          lane_grant;
  logic [1:0][PARTS-1:0]          bus_take;
  logic [1:0]                     request_last;
  logic [1:0]                     bus_first;
  logic [1:0]                     bus_last;
  logic [1:0]                     bus_cfg;
  logic [1:0][LOCAL_W-1:0]        bus_dest;
  logic [1:0][3:0]                bus_beats;
  logic [1:0][3:0]                bus_bytes;
  logic [1:0][DATA_W-1:0]         bus_data;
  logic [PARTS-1:0][1:0]          slot_request;
  logic [PARTS-1:0][1:0]          slot_grant;
  logic [PARTS-1:0][1:0]          slot_take;

  // partition lanes
  logic [PARTS-1:0]               in_valid;
  logic [PARTS-1:0]               in_first;
  logic [PARTS-1:0]               in_last;
  logic [PARTS-1:0]               in_cfg;
  logic [PARTS-1:0][LOCAL_W-1:0]  in_dest;
  logic [PARTS-1:0][3:0]          in_beats;
  logic [PARTS-1:0][3:0]          in_bytes;
  logic [PARTS-1:0][DATA_W-1:0]   in_data;
  logic [PARTS-1:0]               in_credit;

  // seal arbiter
  logic                           credit_valid;
  logic [DEST_W-1:0]              credit_dest;
  logic [7:0]                     credit_count;
  logic [PARTS-1:0][D-1:0]        head_valid;
  logic [PARTS-1:0]               head_busy;
  logic [PARTS-1:0]               grant_valid;
  logic [PARTS-1:0][LOCAL_W-1:0]  grant_dest;
  logic                           grant_port;

  // egress
  logic [PARTS-1:0]               out_valid;
  logic [PARTS-1:0]               out_last;
  logic [PARTS-1:0][DATA_W-1:0]   out_data;
  logic [PARTS-1:0]               out_credit;
  logic [PARTS-1:0][1:0]          send;
  logic [PARTS-1:0][1:0]          trailer;
  logic [PARTS-1:0][1:0][DATA_W-1:0] send_data;
  logic [1:0]                     tx_valid_bus;
  logic [1:0]                     tx_last_bus;
  logic [1:0][2:0]                tx_part_bus;
  logic [1:0][DATA_W-1:0]         tx_data_bus;
  logic [1:0]                     stop;
  logic [1:0]                     done_valid;
  logic [1:0][2:0]                done_part;

  // tick and reset unit
  kedge_reset u_reset (
    .core_clk        (core_clk),
    .ref_clk         (ref_clk),
    .core_rst_n      (core_rst_n),
    .ref_rst_n       (ref_rst_n),
    .ports_open      (ports_open),
    .ref_reset_n     (ref_reset_n),
    .west_rst_n      (west_rst_n),
    .centre_rst_n    (centre_rst_n),
    .tick_sync_rst_n (tick_sync_rst_n),
    .east_rst_n      (east_rst_n),
    .slot_rst_n      (slot_rst_n),
    .part_rst_n      (part_rst_n)
  );

  kedge_tick u_tick (
    .core_clk        (core_clk),
    .rst_n           (centre_rst_n),
    .sync_rst_n      (tick_sync_rst_n),
    .ref_clk         (ref_clk),
    .ref_reset_n     (ref_reset_n),
    .prescaler_write (prescaler_write),
    .prescaler_value (prescaler_value),
    .tick            (cfg_tick)
  );

  // ingress ports
  kedge_ingress #(
    .CONFIG_PORT (1'b1)
  ) u_ingress0 (
    .core_clk      (core_clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .row_tvalid    (row0_tvalid),
    .row_tready    (row0_ready),
    .row_tdata     (row0_tdata),
    .row_tuser     (row0_tuser[8:0]),
    .row_tlast     (row0_tlast),
    .map_index     (map0_index),
    .map_entry     (map0_entry),
    .command_valid  (command_valid),
    .command_opcode (command_opcode),
    .command_index  (command_index),
    .command_value  (command_value),
    .lane_request  (lane_request[0]),
    .request_last  (request_last[0]),
    .lane_grant    (lane_grant[0]),
    .bus_take      (bus_take[0]),
    .bus_first     (bus_first[0]),
    .bus_last      (bus_last[0]),
    .bus_cfg       (bus_cfg[0]),
    .bus_dest      (bus_dest[0]),
    .bus_beats     (bus_beats[0]),
    .bus_bytes     (bus_bytes[0]),
    .bus_data      (bus_data[0])
  );

  // Row1 drops configuration rows, so its command outputs have no load.
  kedge_ingress #(
    .CONFIG_PORT (1'b0)
  ) u_ingress1 (
    .core_clk      (core_clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .row_tvalid    (row1_tvalid),
    .row_tready    (row1_ready),
    .row_tdata     (row1_tdata),
    .row_tuser     (row1_tuser[8:0]),
    .row_tlast     (row1_tlast),
    .map_index     (map1_index),
    .map_entry     (map1_entry),
    .command_valid  (),
    .command_opcode (),
    .command_index  (),
    .command_value  (),
    .lane_request  (lane_request[1]),
    .request_last  (request_last[1]),
    .lane_grant    (lane_grant[1]),
    .bus_take      (bus_take[1]),
    .bus_first     (bus_first[1]),
    .bus_last      (bus_last[1]),
    .bus_cfg       (bus_cfg[1]),
    .bus_dest      (bus_dest[1]),
    .bus_beats     (bus_beats[1]),
    .bus_bytes     (bus_bytes[1]),
    .bus_data      (bus_data[1])
  );

  // configuration decoder
  kedge_config u_config (
    .core_clk        (core_clk),
    .rst_n           (west_rst_n),
    .scan_en         (scan_en),
    .command_valid   (command_valid),
    .command_opcode  (command_opcode),
    .command_index   (command_index),
    .command_value   (command_value),
    .map_write       (map_write),
    .map_index       (map_index),
    .map_entry       (map_entry),
    .prescaler_write (prescaler_write),
    .prescaler_value (prescaler_value)
  );

  // destination map
  kedge_map u_map (
    .core_clk    (core_clk),
    .rst_n       (west_rst_n),
    .scan_en     (scan_en),
    .write_valid (map_write),
    .write_index (map_index),
    .write_entry (map_entry),
    .read0_index (map0_index),
    .read0_entry (map0_entry),
    .read1_index (map1_index),
    .read1_entry (map1_entry)
  );

  // lane requests regrouped by lane
  for (genvar s = 0; s < PARTS; s++) begin : g_lane
    assign slot_request[s] = {lane_request[1][s], lane_request[0][s]};
    assign slot_take[s] = {bus_take[1][s], bus_take[0][s]};
    assign lane_grant[0][s] = slot_grant[s][0];
    assign lane_grant[1][s] = slot_grant[s][1];
  end

  // slot of partition 0
  kedge_slot #(
    .INDEX (0)
  ) u_slot0 (
    .core_clk     (core_clk),
    .rst_n        (slot_rst_n[0]),
    .scan_en      (scan_en),
    .lane_request (slot_request[0]),
    .request_last (request_last),
    .lane_grant   (slot_grant[0]),
    .bus_take     (slot_take[0]),
    .bus_first    (bus_first),
    .bus_last     (bus_last),
    .bus_cfg      (bus_cfg),
    .bus_dest     (bus_dest),
    .bus_beats    (bus_beats),
    .bus_bytes    (bus_bytes),
    .bus_data     (bus_data),
    .in_valid     (in_valid[0]),
    .in_first     (in_first[0]),
    .in_last      (in_last[0]),
    .in_cfg       (in_cfg[0]),
    .in_dest      (in_dest[0]),
    .in_beats     (in_beats[0]),
    .in_bytes     (in_bytes[0]),
    .in_data      (in_data[0]),
    .in_credit    (in_credit[0]),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .out_valid    (out_valid[0]),
    .out_last     (out_last[0]),
    .out_data     (out_data[0]),
    .out_credit   (out_credit[0]),
    .stop         (stop),
    .trailer_sent (tx_last_bus),
    .send         (send[0]),
    .trailer      (trailer[0]),
    .send_data    (send_data[0])
  );

  // slot of partition 1
  kedge_slot #(
    .INDEX (1)
  ) u_slot1 (
    .core_clk     (core_clk),
    .rst_n        (slot_rst_n[1]),
    .scan_en      (scan_en),
    .lane_request (slot_request[1]),
    .request_last (request_last),
    .lane_grant   (slot_grant[1]),
    .bus_take     (slot_take[1]),
    .bus_first    (bus_first),
    .bus_last     (bus_last),
    .bus_cfg      (bus_cfg),
    .bus_dest     (bus_dest),
    .bus_beats    (bus_beats),
    .bus_bytes    (bus_bytes),
    .bus_data     (bus_data),
    .in_valid     (in_valid[1]),
    .in_first     (in_first[1]),
    .in_last      (in_last[1]),
    .in_cfg       (in_cfg[1]),
    .in_dest      (in_dest[1]),
    .in_beats     (in_beats[1]),
    .in_bytes     (in_bytes[1]),
    .in_data      (in_data[1]),
    .in_credit    (in_credit[1]),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .out_valid    (out_valid[1]),
    .out_last     (out_last[1]),
    .out_data     (out_data[1]),
    .out_credit   (out_credit[1]),
    .stop         (stop),
    .trailer_sent (tx_last_bus),
    .send         (send[1]),
    .trailer      (trailer[1]),
    .send_data    (send_data[1])
  );

  // slot of partition 2
  kedge_slot #(
    .INDEX (2)
  ) u_slot2 (
    .core_clk     (core_clk),
    .rst_n        (slot_rst_n[2]),
    .scan_en      (scan_en),
    .lane_request (slot_request[2]),
    .request_last (request_last),
    .lane_grant   (slot_grant[2]),
    .bus_take     (slot_take[2]),
    .bus_first    (bus_first),
    .bus_last     (bus_last),
    .bus_cfg      (bus_cfg),
    .bus_dest     (bus_dest),
    .bus_beats    (bus_beats),
    .bus_bytes    (bus_bytes),
    .bus_data     (bus_data),
    .in_valid     (in_valid[2]),
    .in_first     (in_first[2]),
    .in_last      (in_last[2]),
    .in_cfg       (in_cfg[2]),
    .in_dest      (in_dest[2]),
    .in_beats     (in_beats[2]),
    .in_bytes     (in_bytes[2]),
    .in_data      (in_data[2]),
    .in_credit    (in_credit[2]),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .out_valid    (out_valid[2]),
    .out_last     (out_last[2]),
    .out_data     (out_data[2]),
    .out_credit   (out_credit[2]),
    .stop         (stop),
    .trailer_sent (tx_last_bus),
    .send         (send[2]),
    .trailer      (trailer[2]),
    .send_data    (send_data[2])
  );

  // slot of partition 3
  kedge_slot #(
    .INDEX (3)
  ) u_slot3 (
    .core_clk     (core_clk),
    .rst_n        (slot_rst_n[3]),
    .scan_en      (scan_en),
    .lane_request (slot_request[3]),
    .request_last (request_last),
    .lane_grant   (slot_grant[3]),
    .bus_take     (slot_take[3]),
    .bus_first    (bus_first),
    .bus_last     (bus_last),
    .bus_cfg      (bus_cfg),
    .bus_dest     (bus_dest),
    .bus_beats    (bus_beats),
    .bus_bytes    (bus_bytes),
    .bus_data     (bus_data),
    .in_valid     (in_valid[3]),
    .in_first     (in_first[3]),
    .in_last      (in_last[3]),
    .in_cfg       (in_cfg[3]),
    .in_dest      (in_dest[3]),
    .in_beats     (in_beats[3]),
    .in_bytes     (in_bytes[3]),
    .in_data      (in_data[3]),
    .in_credit    (in_credit[3]),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .out_valid    (out_valid[3]),
    .out_last     (out_last[3]),
    .out_data     (out_data[3]),
    .out_credit   (out_credit[3]),
    .stop         (stop),
    .trailer_sent (tx_last_bus),
    .send         (send[3]),
    .trailer      (trailer[3]),
    .send_data    (send_data[3])
  );

  // slot of partition 4
  kedge_slot #(
    .INDEX (4)
  ) u_slot4 (
    .core_clk     (core_clk),
    .rst_n        (slot_rst_n[4]),
    .scan_en      (scan_en),
    .lane_request (slot_request[4]),
    .request_last (request_last),
    .lane_grant   (slot_grant[4]),
    .bus_take     (slot_take[4]),
    .bus_first    (bus_first),
    .bus_last     (bus_last),
    .bus_cfg      (bus_cfg),
    .bus_dest     (bus_dest),
    .bus_beats    (bus_beats),
    .bus_bytes    (bus_bytes),
    .bus_data     (bus_data),
    .in_valid     (in_valid[4]),
    .in_first     (in_first[4]),
    .in_last      (in_last[4]),
    .in_cfg       (in_cfg[4]),
    .in_dest      (in_dest[4]),
    .in_beats     (in_beats[4]),
    .in_bytes     (in_bytes[4]),
    .in_data      (in_data[4]),
    .in_credit    (in_credit[4]),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .out_valid    (out_valid[4]),
    .out_last     (out_last[4]),
    .out_data     (out_data[4]),
    .out_credit   (out_credit[4]),
    .stop         (stop),
    .trailer_sent (tx_last_bus),
    .send         (send[4]),
    .trailer      (trailer[4]),
    .send_data    (send_data[4])
  );

  // slot of partition 5
  kedge_slot #(
    .INDEX (5)
  ) u_slot5 (
    .core_clk     (core_clk),
    .rst_n        (slot_rst_n[5]),
    .scan_en      (scan_en),
    .lane_request (slot_request[5]),
    .request_last (request_last),
    .lane_grant   (slot_grant[5]),
    .bus_take     (slot_take[5]),
    .bus_first    (bus_first),
    .bus_last     (bus_last),
    .bus_cfg      (bus_cfg),
    .bus_dest     (bus_dest),
    .bus_beats    (bus_beats),
    .bus_bytes    (bus_bytes),
    .bus_data     (bus_data),
    .in_valid     (in_valid[5]),
    .in_first     (in_first[5]),
    .in_last      (in_last[5]),
    .in_cfg       (in_cfg[5]),
    .in_dest      (in_dest[5]),
    .in_beats     (in_beats[5]),
    .in_bytes     (in_bytes[5]),
    .in_data      (in_data[5]),
    .in_credit    (in_credit[5]),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .out_valid    (out_valid[5]),
    .out_last     (out_last[5]),
    .out_data     (out_data[5]),
    .out_credit   (out_credit[5]),
    .stop         (stop),
    .trailer_sent (tx_last_bus),
    .send         (send[5]),
    .trailer      (trailer[5]),
    .send_data    (send_data[5])
  );

  // slot of partition 6
  kedge_slot #(
    .INDEX (6)
  ) u_slot6 (
    .core_clk     (core_clk),
    .rst_n        (slot_rst_n[6]),
    .scan_en      (scan_en),
    .lane_request (slot_request[6]),
    .request_last (request_last),
    .lane_grant   (slot_grant[6]),
    .bus_take     (slot_take[6]),
    .bus_first    (bus_first),
    .bus_last     (bus_last),
    .bus_cfg      (bus_cfg),
    .bus_dest     (bus_dest),
    .bus_beats    (bus_beats),
    .bus_bytes    (bus_bytes),
    .bus_data     (bus_data),
    .in_valid     (in_valid[6]),
    .in_first     (in_first[6]),
    .in_last      (in_last[6]),
    .in_cfg       (in_cfg[6]),
    .in_dest      (in_dest[6]),
    .in_beats     (in_beats[6]),
    .in_bytes     (in_bytes[6]),
    .in_data      (in_data[6]),
    .in_credit    (in_credit[6]),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .out_valid    (out_valid[6]),
    .out_last     (out_last[6]),
    .out_data     (out_data[6]),
    .out_credit   (out_credit[6]),
    .stop         (stop),
    .trailer_sent (tx_last_bus),
    .send         (send[6]),
    .trailer      (trailer[6]),
    .send_data    (send_data[6])
  );

  // slot of partition 7
  kedge_slot #(
    .INDEX (7)
  ) u_slot7 (
    .core_clk     (core_clk),
    .rst_n        (slot_rst_n[7]),
    .scan_en      (scan_en),
    .lane_request (slot_request[7]),
    .request_last (request_last),
    .lane_grant   (slot_grant[7]),
    .bus_take     (slot_take[7]),
    .bus_first    (bus_first),
    .bus_last     (bus_last),
    .bus_cfg      (bus_cfg),
    .bus_dest     (bus_dest),
    .bus_beats    (bus_beats),
    .bus_bytes    (bus_bytes),
    .bus_data     (bus_data),
    .in_valid     (in_valid[7]),
    .in_first     (in_first[7]),
    .in_last      (in_last[7]),
    .in_cfg       (in_cfg[7]),
    .in_dest      (in_dest[7]),
    .in_beats     (in_beats[7]),
    .in_bytes     (in_bytes[7]),
    .in_data      (in_data[7]),
    .in_credit    (in_credit[7]),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .out_valid    (out_valid[7]),
    .out_last     (out_last[7]),
    .out_data     (out_data[7]),
    .out_credit   (out_credit[7]),
    .stop         (stop),
    .trailer_sent (tx_last_bus),
    .send         (send[7]),
    .trailer      (trailer[7]),
    .send_data    (send_data[7])
  );

  // partition 0
  kedge_part u_part0 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n[0]),
    .in_valid    (in_valid[0]),
    .in_first    (in_first[0]),
    .in_last     (in_last[0]),
    .in_cfg      (in_cfg[0]),
    .in_dest     (in_dest[0]),
    .in_beats    (in_beats[0]),
    .in_bytes    (in_bytes[0]),
    .in_data     (in_data[0]),
    .in_credit   (in_credit[0]),
    .head_valid  (head_valid[0]),
    .head_busy   (head_busy[0]),
    .grant_valid (grant_valid[0]),
    .grant_dest  (grant_dest[0]),
    .out_valid   (out_valid[0]),
    .out_last    (out_last[0]),
    .out_data    (out_data[0]),
    .out_credit  (out_credit[0]),
    .cfg_tick    (cfg_tick),
    .cfg_index   (3'd0),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0 +: PART_CHAINS]),
    .scan_out    (scan_out[0 +: PART_CHAINS])
  );

  // partition 1
  kedge_part u_part1 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n[1]),
    .in_valid    (in_valid[1]),
    .in_first    (in_first[1]),
    .in_last     (in_last[1]),
    .in_cfg      (in_cfg[1]),
    .in_dest     (in_dest[1]),
    .in_beats    (in_beats[1]),
    .in_bytes    (in_bytes[1]),
    .in_data     (in_data[1]),
    .in_credit   (in_credit[1]),
    .head_valid  (head_valid[1]),
    .head_busy   (head_busy[1]),
    .grant_valid (grant_valid[1]),
    .grant_dest  (grant_dest[1]),
    .out_valid   (out_valid[1]),
    .out_last    (out_last[1]),
    .out_data    (out_data[1]),
    .out_credit  (out_credit[1]),
    .cfg_tick    (cfg_tick),
    .cfg_index   (3'd1),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4 +: PART_CHAINS]),
    .scan_out    (scan_out[4 +: PART_CHAINS])
  );

  // partition 2
  kedge_part u_part2 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n[2]),
    .in_valid    (in_valid[2]),
    .in_first    (in_first[2]),
    .in_last     (in_last[2]),
    .in_cfg      (in_cfg[2]),
    .in_dest     (in_dest[2]),
    .in_beats    (in_beats[2]),
    .in_bytes    (in_bytes[2]),
    .in_data     (in_data[2]),
    .in_credit   (in_credit[2]),
    .head_valid  (head_valid[2]),
    .head_busy   (head_busy[2]),
    .grant_valid (grant_valid[2]),
    .grant_dest  (grant_dest[2]),
    .out_valid   (out_valid[2]),
    .out_last    (out_last[2]),
    .out_data    (out_data[2]),
    .out_credit  (out_credit[2]),
    .cfg_tick    (cfg_tick),
    .cfg_index   (3'd2),
    .scan_en     (scan_en),
    .scan_in     (scan_in[8 +: PART_CHAINS]),
    .scan_out    (scan_out[8 +: PART_CHAINS])
  );

  // partition 3
  kedge_part u_part3 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n[3]),
    .in_valid    (in_valid[3]),
    .in_first    (in_first[3]),
    .in_last     (in_last[3]),
    .in_cfg      (in_cfg[3]),
    .in_dest     (in_dest[3]),
    .in_beats    (in_beats[3]),
    .in_bytes    (in_bytes[3]),
    .in_data     (in_data[3]),
    .in_credit   (in_credit[3]),
    .head_valid  (head_valid[3]),
    .head_busy   (head_busy[3]),
    .grant_valid (grant_valid[3]),
    .grant_dest  (grant_dest[3]),
    .out_valid   (out_valid[3]),
    .out_last    (out_last[3]),
    .out_data    (out_data[3]),
    .out_credit  (out_credit[3]),
    .cfg_tick    (cfg_tick),
    .cfg_index   (3'd3),
    .scan_en     (scan_en),
    .scan_in     (scan_in[12 +: PART_CHAINS]),
    .scan_out    (scan_out[12 +: PART_CHAINS])
  );

  // partition 4
  kedge_part u_part4 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n[4]),
    .in_valid    (in_valid[4]),
    .in_first    (in_first[4]),
    .in_last     (in_last[4]),
    .in_cfg      (in_cfg[4]),
    .in_dest     (in_dest[4]),
    .in_beats    (in_beats[4]),
    .in_bytes    (in_bytes[4]),
    .in_data     (in_data[4]),
    .in_credit   (in_credit[4]),
    .head_valid  (head_valid[4]),
    .head_busy   (head_busy[4]),
    .grant_valid (grant_valid[4]),
    .grant_dest  (grant_dest[4]),
    .out_valid   (out_valid[4]),
    .out_last    (out_last[4]),
    .out_data    (out_data[4]),
    .out_credit  (out_credit[4]),
    .cfg_tick    (cfg_tick),
    .cfg_index   (3'd4),
    .scan_en     (scan_en),
    .scan_in     (scan_in[16 +: PART_CHAINS]),
    .scan_out    (scan_out[16 +: PART_CHAINS])
  );

  // partition 5
  kedge_part u_part5 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n[5]),
    .in_valid    (in_valid[5]),
    .in_first    (in_first[5]),
    .in_last     (in_last[5]),
    .in_cfg      (in_cfg[5]),
    .in_dest     (in_dest[5]),
    .in_beats    (in_beats[5]),
    .in_bytes    (in_bytes[5]),
    .in_data     (in_data[5]),
    .in_credit   (in_credit[5]),
    .head_valid  (head_valid[5]),
    .head_busy   (head_busy[5]),
    .grant_valid (grant_valid[5]),
    .grant_dest  (grant_dest[5]),
    .out_valid   (out_valid[5]),
    .out_last    (out_last[5]),
    .out_data    (out_data[5]),
    .out_credit  (out_credit[5]),
    .cfg_tick    (cfg_tick),
    .cfg_index   (3'd5),
    .scan_en     (scan_en),
    .scan_in     (scan_in[20 +: PART_CHAINS]),
    .scan_out    (scan_out[20 +: PART_CHAINS])
  );

  // partition 6
  kedge_part u_part6 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n[6]),
    .in_valid    (in_valid[6]),
    .in_first    (in_first[6]),
    .in_last     (in_last[6]),
    .in_cfg      (in_cfg[6]),
    .in_dest     (in_dest[6]),
    .in_beats    (in_beats[6]),
    .in_bytes    (in_bytes[6]),
    .in_data     (in_data[6]),
    .in_credit   (in_credit[6]),
    .head_valid  (head_valid[6]),
    .head_busy   (head_busy[6]),
    .grant_valid (grant_valid[6]),
    .grant_dest  (grant_dest[6]),
    .out_valid   (out_valid[6]),
    .out_last    (out_last[6]),
    .out_data    (out_data[6]),
    .out_credit  (out_credit[6]),
    .cfg_tick    (cfg_tick),
    .cfg_index   (3'd6),
    .scan_en     (scan_en),
    .scan_in     (scan_in[24 +: PART_CHAINS]),
    .scan_out    (scan_out[24 +: PART_CHAINS])
  );

  // partition 7
  kedge_part u_part7 (
    .core_clk    (core_clk),
    .core_rst_n  (part_rst_n[7]),
    .in_valid    (in_valid[7]),
    .in_first    (in_first[7]),
    .in_last     (in_last[7]),
    .in_cfg      (in_cfg[7]),
    .in_dest     (in_dest[7]),
    .in_beats    (in_beats[7]),
    .in_bytes    (in_bytes[7]),
    .in_data     (in_data[7]),
    .in_credit   (in_credit[7]),
    .head_valid  (head_valid[7]),
    .head_busy   (head_busy[7]),
    .grant_valid (grant_valid[7]),
    .grant_dest  (grant_dest[7]),
    .out_valid   (out_valid[7]),
    .out_last    (out_last[7]),
    .out_data    (out_data[7]),
    .out_credit  (out_credit[7]),
    .cfg_tick    (cfg_tick),
    .cfg_index   (3'd7),
    .scan_en     (scan_en),
    .scan_in     (scan_in[28 +: PART_CHAINS]),
    .scan_out    (scan_out[28 +: PART_CHAINS])
  );

  // seal arbiter and credit unit
  kedge_arbiter u_arbiter (
    .core_clk     (core_clk),
    .rst_n        (centre_rst_n),
    .scan_en      (scan_en),
    .credit_valid (credit_valid),
    .credit_dest  (credit_dest),
    .credit_count (credit_count),
    .head_valid   (head_valid),
    .head_busy    (head_busy),
    .grant_valid  (grant_valid),
    .grant_dest   (grant_dest),
    .grant_port   (grant_port),
    .trailer_sent (tx_last_bus),
    .done_valid   (done_valid),
    .done_part    (done_part)
  );

  // credit-return port
  kedge_credit_port u_credit_port (
    .core_clk     (core_clk),
    .rst_n        (east_rst_n),
    .scan_en      (scan_en),
    .cr_tvalid    (cr_tvalid),
    .cr_tready    (credit_ready),
    .cr_tdata     (cr_tdata[15:0]),
    .credit_valid (credit_valid),
    .credit_dest  (credit_dest),
    .credit_count (credit_count)
  );

  // egress AND-OR buses
  // The slots of each spine half are ORed first and the two partial buses are kept, so that one
  // bus per port crosses the spine's centre. From a flat OR, synthesis grouped the slots by row,
  // and every west slot's share crossed the centre on its own.
  for (genvar n = 0; n < 2; n++) begin : g_bus
    logic [PARTS-1:0]  valid_by_slot;
    logic [PARTS-1:0]  last_by_slot;
    logic [2:0]        part_by_slot [PARTS];
    logic [DATA_W-1:0] data_by_slot [PARTS];
    (* keep *) logic              west_valid;
    (* keep *) logic              west_last;
    (* keep *) logic [2:0]        west_part;
    (* keep *) logic [DATA_W-1:0] west_data;
    (* keep *) logic              east_valid;
    (* keep *) logic              east_last;
    (* keep *) logic [2:0]        east_part;
    (* keep *) logic [DATA_W-1:0] east_data;

    for (genvar s = 0; s < PARTS; s++) begin : g_slot
      assign valid_by_slot[s] = send[s][n];
      assign last_by_slot[s] = trailer[s][n];
      assign part_by_slot[s] = send[s][n] ? 3'(s) : 3'd0;
      assign data_by_slot[s] = send_data[s][n];
    end

    always_comb begin
      west_valid = 1'b0;
      west_last = 1'b0;
      west_part = 3'd0;
      west_data = '0;
      east_valid = 1'b0;
      east_last = 1'b0;
      east_part = 3'd0;
      east_data = '0;
      // columns 0 and 1 form the west half
      for (int s = 0; s < PARTS; s++) begin
        if (s % COLUMNS < COLUMNS / 2) begin
          west_valid = west_valid | valid_by_slot[s];
          west_last = west_last | last_by_slot[s];
          west_part = west_part | part_by_slot[s];
          west_data = west_data | data_by_slot[s];
        end else begin
          east_valid = east_valid | valid_by_slot[s];
          east_last = east_last | last_by_slot[s];
          east_part = east_part | part_by_slot[s];
          east_data = east_data | data_by_slot[s];
        end
      end
    end

    assign tx_valid_bus[n] = west_valid | east_valid;
    assign tx_last_bus[n] = west_last | east_last;
    assign tx_part_bus[n] = west_part | east_part;
    assign tx_data_bus[n] = west_data | east_data;
  end

  // transport ports
  kedge_tx_port u_tx0 (
    .core_clk   (core_clk),
    .rst_n      (east_rst_n),
    .scan_en    (scan_en),
    .bus_valid  (tx_valid_bus[0]),
    .bus_last   (tx_last_bus[0]),
    .bus_part   (tx_part_bus[0]),
    .bus_data   (tx_data_bus[0]),
    .stop       (stop[0]),
    .tx_tvalid  (tx0_valid),
    .tx_tready  (tx0_tready),
    .tx_tdata   (tx0_tdata),
    .tx_tlast   (tx0_tlast),
    .done_valid (done_valid[0]),
    .done_part  (done_part[0])
  );

  kedge_tx_port u_tx1 (
    .core_clk   (core_clk),
    .rst_n      (east_rst_n),
    .scan_en    (scan_en),
    .bus_valid  (tx_valid_bus[1]),
    .bus_last   (tx_last_bus[1]),
    .bus_part   (tx_part_bus[1]),
    .bus_data   (tx_data_bus[1]),
    .stop       (stop[1]),
    .tx_tvalid  (tx1_valid),
    .tx_tready  (tx1_tready),
    .tx_tdata   (tx1_tdata),
    .tx_tlast   (tx1_tlast),
    .done_valid (done_valid[1]),
    .done_part  (done_part[1])
  );

  // The top's own chains and the ref_clk chain are stitched after synthesis.
  assign scan_out[SCAN_W-1 -: TOP_CHAINS] = '0;
  assign scan_ref_out = 1'b0;

  // port handshakes, closed while the core reset is asserted
  assign row0_tready = row0_ready & ports_open;
  assign row1_tready = row1_ready & ports_open;
  assign cr_tready = credit_ready & ports_open;
  assign tx0_tvalid = tx0_valid & ports_open;
  assign tx1_tvalid = tx1_valid & ports_open;

endmodule
