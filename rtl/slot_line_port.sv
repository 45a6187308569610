// Line-side port of both slot buffers with the superframe indices and the insert valid flags.
module slot_line_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,
  input  logic        scan_en,
  input  logic        dn_frame_start,
  input  logic        up_frame_start,
  output logic [2:0]  dn_index,
  output logic [2:0]  up_index,
  input  logic        dn_ext_write,
  input  logic [7:0]  dn_ext_address,
  input  logic [31:0] dn_ext_word,
  input  logic        dn_ins_read,
  input  logic [7:0]  dn_ins_address,
  output logic [31:0] dn_ins_word,
  input  logic        up_ext_write,
  input  logic [7:0]  up_ext_address,
  input  logic [31:0] up_ext_word,
  input  logic        up_ins_read,
  input  logic [7:0]  up_ins_address,
  output logic [31:0] up_ins_word,
  output logic [2:0]  a_index_gray,
  input  logic [2:0]  write_index_gray,
  input  logic        core_in_reset,
  input  logic        bist_hold,       // bist_en on the line clock, one edge longer
  output logic        dn_enable,
  output logic        dn_write,
  output logic        dn_read,
  output logic [7:0]  dn_address,
  output logic [31:0] dn_data_in,
  input  logic [31:0] dn_data_out,
  output logic        up_enable,
  output logic        up_write,
  output logic        up_read,
  output logic [7:0]  up_address,
  output logic [31:0] up_data_in,
  input  logic [31:0] up_data_out
);

  // SUPERFRAME INDICES
  // The A index and its Gray copy cross to the core, so they are reset only by the chip reset.
  logic [2:0] a_index;
  logic [2:0] a_index_next;

  assign a_index_next = a_index + 3'd1;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      a_index <= '0;
      a_index_gray <= '0;
    end else if (dn_frame_start) begin
      a_index <= a_index_next;
      a_index_gray <= a_index_next ^ {1'b0, a_index_next[2:1]};
    end
  end

  // An upstream start in the cycle of an A start takes the new A index.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      up_index <= '0;
    end else if (up_frame_start) begin
      up_index <= dn_frame_start ? a_index_next : a_index;
    end
  end

  assign dn_index = a_index;

  // WRITE INDEX FROM THE CORE
  logic [2:0] write_gray_sync;
  logic [2:0] write_index;
  logic [2:0] write_index_seen;

  for (genvar i = 0; i < 3; i++) begin : gen_write_sync
    synchronizer u_write_sync (
      .clk   (clk),
      .rst_n (por_n),
      .d     (write_index_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  assign write_index[2] = write_gray_sync[2];
  assign write_index[1] = write_gray_sync[2] ^ write_gray_sync[1];
  assign write_index[0] = write_gray_sync[2] ^ write_gray_sync[1] ^ write_gray_sync[0];

  // VALID FLAGS
  // Flag s is set when the write index steps from s to s + 1. All flags clear while the core is in reset, and
  // during BIST, which leaves its own pattern in every row.
  logic [7:0] row_valid;
  logic       row_valid_enable;
  logic       row_valid_clk;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      write_index_seen <= '0;
    end else begin
      write_index_seen <= write_index;
    end
  end

  assign row_valid_enable = core_in_reset || bist_hold || (write_index == write_index_seen + 3'd1);

  clock_gate u_row_valid_gate (
    .clk       (clk),
    .enable    (row_valid_enable),
    .scan_en   (scan_en),
    .gated_clk (row_valid_clk)
  );

  always_ff @(posedge row_valid_clk or negedge por_n) begin
    if (!por_n) begin
      row_valid <= '0;
    end else if (core_in_reset || bist_hold) begin
      row_valid <= '0;
    end else begin
      row_valid[write_index_seen] <= 1'b1;
    end
  end

  // DOWNSTREAM PIN REGISTERS
  // The framers never write and read one direction in the same cycle. During BIST only the enable is held low,
  // so the macro does nothing, and a held read still runs through the valid pipeline and returns zero.
  logic        dn_row_valid;
  logic        dn_word_valid;
  logic        dn_address_enable;
  logic        dn_address_clk;
  logic        dn_data_clk;

  assign dn_address_enable = dn_ext_write || dn_ins_read;

  clock_gate u_dn_address_gate (
    .clk       (clk),
    .enable    (dn_address_enable),
    .scan_en   (scan_en),
    .gated_clk (dn_address_clk)
  );

  clock_gate u_dn_data_gate (
    .clk       (clk),
    .enable    (dn_ext_write),
    .scan_en   (scan_en),
    .gated_clk (dn_data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_enable <= 1'b0;
      dn_write <= 1'b0;
      dn_read <= 1'b0;
      dn_row_valid <= 1'b0;
      dn_word_valid <= 1'b0;
      dn_ins_word <= '0;
    end else begin
      dn_enable <= (dn_ext_write || dn_ins_read) && !bist_hold;
      dn_write <= dn_ext_write;
      dn_read <= dn_ins_read;
      if (dn_ins_read && !dn_ext_write) begin
        dn_row_valid <= row_valid[dn_ins_address[7:5]] && !bist_hold;
      end
      if (dn_read) begin
        dn_word_valid <= dn_row_valid;
      end
      dn_ins_word <= dn_word_valid ? dn_data_out : 32'd0;
    end
  end

  always_ff @(posedge dn_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_address <= '0;
    end else if (dn_ext_write) begin
      dn_address <= dn_ext_address;
    end else begin
      dn_address <= dn_ins_address;
    end
  end

  always_ff @(posedge dn_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_data_in <= '0;
    end else begin
      dn_data_in <= dn_ext_word;
    end
  end

  // UPSTREAM PIN REGISTERS
  logic        up_row_valid;
  logic        up_word_valid;
  logic        up_address_enable;
  logic        up_address_clk;
  logic        up_data_clk;

  assign up_address_enable = up_ext_write || up_ins_read;

  clock_gate u_up_address_gate (
    .clk       (clk),
    .enable    (up_address_enable),
    .scan_en   (scan_en),
    .gated_clk (up_address_clk)
  );

  clock_gate u_up_data_gate (
    .clk       (clk),
    .enable    (up_ext_write),
    .scan_en   (scan_en),
    .gated_clk (up_data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_enable <= 1'b0;
      up_write <= 1'b0;
      up_read <= 1'b0;
      up_row_valid <= 1'b0;
      up_word_valid <= 1'b0;
      up_ins_word <= '0;
    end else begin
      up_enable <= (up_ext_write || up_ins_read) && !bist_hold;
      up_write <= up_ext_write;
      up_read <= up_ins_read;
      if (up_ins_read && !up_ext_write) begin
        up_row_valid <= row_valid[up_ins_address[7:5]] && !bist_hold;
      end
      if (up_read) begin
        up_word_valid <= up_row_valid;
      end
      up_ins_word <= up_word_valid ? up_data_out : 32'd0;
    end
  end

  always_ff @(posedge up_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_address <= '0;
    end else if (up_ext_write) begin
      up_address <= up_ext_address;
    end else begin
      up_address <= up_ins_address;
    end
  end

  always_ff @(posedge up_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_data_in <= '0;
    end else begin
      up_data_in <= up_ext_word;
    end
  end

endmodule
