// Write scheduler of the partition.
// Each bank has one input register that drives the SRAM pins. A read request of the read
// engine takes the bank's pins in its cycle and the registered write holds until the next
// cycle. A beat whose bank register is still held goes into a four-entry buffer, and later
// beats queue behind it until the buffer drains.
module kedge_part_write
  import kedge_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // beats from the row pipeline
  input  logic                                 write_valid,
  input  logic [1:0]                           write_bank,
  input  logic [BANK_ADDR_W-1:0]               write_address,
  input  logic [DATA_W-1:0]                    write_data,
  output logic [2:0]                           buffer_count,

  // reads from the read engine
  input  logic [BANKS-1:0]                     read_request,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0]    read_address,

  // page check for the sealed-page queue
  input  logic [PAGE_W-1:0]                    check_page,
  output logic                                 check_busy,

  // SRAM pins
  output logic [BANKS-1:0]                     sram_enable,
  output logic [BANKS-1:0]                     sram_write,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]    sram_address,
  output logic [BANKS-1:0][DATA_W-1:0]         sram_data
);

  localparam int DEPTH = 4;
  localparam int PTR_W = 2;

  logic [BANKS-1:0]                  bank_valid;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_address;
  logic [BANKS-1:0]                  bank_free;

  assign bank_free = ~bank_valid | ~read_request;

  // write buffer
  logic [DEPTH-1:0]                  buffer_valid;
  logic [DEPTH-1:0][1:0]             buffer_bank;
  logic [DEPTH-1:0][BANK_ADDR_W-1:0] buffer_address;
  logic [DEPTH-1:0][DATA_W-1:0]      buffer_data;
  logic [PTR_W-1:0]                  buffer_write_ptr;
  logic [PTR_W-1:0]                  buffer_read_ptr;

  logic                   buffered;
  logic [1:0]             oldest_bank;
  logic [BANK_ADDR_W-1:0] oldest_address;
  logic [DATA_W-1:0]      oldest_data;
  logic                   drain;
  logic                   direct;
  logic                   push;

  assign buffered = (buffer_count != '0);
  assign oldest_bank = buffer_bank[buffer_read_ptr];
  assign oldest_address = buffer_address[buffer_read_ptr];
  assign oldest_data = buffer_data[buffer_read_ptr];
  assign drain = buffered & bank_free[oldest_bank];
  assign direct = write_valid & ~buffered & bank_free[write_bank];
  assign push = write_valid & ~direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_ptr <= '0;
      buffer_read_ptr <= '0;
      buffer_count <= '0;
    end else begin
      if (push) begin
        buffer_write_ptr <= buffer_write_ptr + 1'b1;
      end
      if (drain) begin
        buffer_read_ptr <= buffer_read_ptr + 1'b1;
      end
      buffer_count <= buffer_count + {2'b00, push} - {2'b00, drain};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
    logic                   entry_clk;
    logic                   entry_push;
    logic                   entry_valid;
    logic [1:0]             entry_bank;
    logic [BANK_ADDR_W-1:0] entry_address;
    logic [DATA_W-1:0]      entry_data;

    assign entry_push = push & (buffer_write_ptr == PTR_W'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
      end else if (entry_push) begin
        entry_valid <= 1'b1;
      end else if (drain && (buffer_read_ptr == PTR_W'(i))) begin
        entry_valid <= 1'b0;
      end
    end

    kedge_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (entry_push),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_bank <= write_bank;
      entry_address <= write_address;
      entry_data <= write_data;
    end

    assign buffer_valid[i] = entry_valid;
    assign buffer_bank[i] = entry_bank;
    assign buffer_address[i] = entry_address;
    assign buffer_data[i] = entry_data;
  end

  // bank registers
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                   load_direct;
    logic                   load_buffer;
    logic                   load;
    logic                   bank_clk;
    logic                   valid;
    logic [BANK_ADDR_W-1:0] address;
    logic [DATA_W-1:0]      data;

    assign load_direct = direct & (write_bank == 2'(b));
    assign load_buffer = drain & (oldest_bank == 2'(b));
    assign load = load_direct | load_buffer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= load | (valid & read_request[b]);
      end
    end

    kedge_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        address <= '0;
      end else begin
        address <= buffered ? oldest_address : write_address;
      end
    end

    always_ff @(posedge bank_clk) begin
      data <= buffered ? oldest_data : write_data;
    end

    assign bank_valid[b] = valid;
    assign bank_address[b] = address;

    // SRAM pins
    assign sram_enable[b] = valid | read_request[b];
    assign sram_write[b] = valid & ~read_request[b];
    assign sram_address[b] = read_request[b] ? read_address[b] : address;
    assign sram_data[b] = data;
  end

  // beats of one page still on their way to the SRAM
  logic [BANKS-1:0] bank_holds;
  logic [DEPTH-1:0] buffer_holds;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    assign bank_holds[b] = bank_valid[b] & (bank_address[b][BANK_ADDR_W-1:3] == check_page);
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_buffer_check
    assign buffer_holds[i] = buffer_valid[i] & (buffer_address[i][BANK_ADDR_W-1:3] == check_page);
  end

  assign check_busy = (|bank_holds) | (|buffer_holds);

endmodule
