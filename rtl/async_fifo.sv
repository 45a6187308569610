// Asynchronous FIFO with Gray-coded pointers and a first-word-fall-through read side.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 32,
  localparam int ADDRESS_BITS = (DEPTH <= 2) ? 1 : (DEPTH <= 4) ? 2 : (DEPTH <= 8) ? 3 : (DEPTH <= 16) ? 4 :
                                (DEPTH <= 32) ? 5 : (DEPTH <= 64) ? 6 : (DEPTH <= 128) ? 7 : 8
) (
  input  logic                  scan_en,
  input  logic                  write_clk,
  input  logic                  write_por_n,
  input  logic                  write_rst_n,
  input  logic                  write,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  full,
  input  logic                  read_clk,
  input  logic                  read_por_n,
  input  logic                  read_rst_n,
  input  logic                  read,
  output logic [WIDTH-1:0]      read_data,
  output logic                  empty,
  output logic [ADDRESS_BITS:0] read_level
);

  logic [DEPTH-1:0][WIDTH-1:0] storage;  // packed, so synthesis keeps flops and infers no memory
  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_gray_sync;
  logic [ADDRESS_BITS:0] write_binary_sync;
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_gray_sync;
  logic                  write_accept;
  logic                  read_accept;
  logic [DEPTH-1:0]      storage_enable;
  logic [DEPTH-1:0]      storage_clk;

  // WRITE SIDE
  // The pointers sit on the power-on reset only, so a reset of one side never moves a Gray code.
  assign full = (write_gray == {~read_gray_sync[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_sync[ADDRESS_BITS-2:0]});
  assign write_accept = write & ~full & write_rst_n;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_por_n) begin
    if (!write_por_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // STORAGE
  // One gate an entry
  for (genvar i = 0; i < DEPTH; i++) begin : gen_storage
    assign storage_enable[i] = write_accept && (write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i));

    clock_gate u_storage_gate (
      .clk       (write_clk),
      .enable    (storage_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (storage_clk[i])
    );

    always_ff @(posedge storage_clk[i]) begin
      storage[i] <= write_data;
    end
  end

  // POINTER CROSSINGS
  for (genvar i = 0; i <= ADDRESS_BITS; i++) begin : gen_sync
    synchronizer u_read_pointer_sync (
      .clk   (write_clk),
      .rst_n (write_por_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );

    synchronizer u_write_pointer_sync (
      .clk   (read_clk),
      .rst_n (read_por_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  // READ SIDE
  assign empty = (read_gray == write_gray_sync);
  assign read_accept = read & ~empty & read_rst_n;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge read_clk or negedge read_por_n) begin
    if (!read_por_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Fill level as the read side sees it
  always_comb begin
    for (int i = 0; i <= ADDRESS_BITS; i++) begin
      write_binary_sync[i] = ^(write_gray_sync >> i);
    end
  end

  assign read_level = write_binary_sync - read_binary;

endmodule
