// MAC column: two history macros, one coefficient macro, a pipelined multiplier and a 48-bit accumulator.
module mac_column #(
  parameter int COMMAND_BITS = 64,
  parameter int RESULT_BITS = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [COMMAND_BITS-1:0] command,
  output logic [RESULT_BITS-1:0]  result,
  output logic                    busy,
  input  logic                    bist_active,
  input  logic                    bist_start,
  input  logic                    bist_men,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [7:0]              bist_address,
  input  logic                    bist_value,
  output logic [2:0]              bist_mismatch
);

  // COMMAND FIELDS
  logic        tap_valid;
  logic        tap_source;       // 0 hist0, 1 hist1
  logic        tap_half;         // 0 bits 23:0, 1 bits 47:24
  logic        tap_first;
  logic        tap_last;
  logic        hist0_enable;
  logic        hist0_write;
  logic [1:0]  hist0_half;
  logic [7:0]  hist0_address;
  logic        hist1_enable;
  logic        hist1_write;
  logic [1:0]  hist1_half;
  logic [7:0]  hist1_address;
  logic        hist1_from_result;
  logic        coef_enable;
  logic        coef_write;
  logic [7:0]  coef_address;
  logic [23:0] write_data;

  assign {tap_valid, tap_source, tap_half, tap_first, tap_last,
          hist0_enable, hist0_write, hist0_half, hist0_address,
          hist1_enable, hist1_write, hist1_half, hist1_address, hist1_from_result,
          coef_enable, coef_write, coef_address,
          write_data} = command;

  // MACRO PIN REGISTERS
  logic        hist0_pin_enable;
  logic        hist0_pin_write;
  logic        hist0_pin_read;
  logic [1:0]  hist0_pin_half;
  logic [7:0]  hist0_pin_address;
  logic [23:0] hist0_pin_data;
  logic        hist1_pin_enable;
  logic        hist1_pin_write;
  logic        hist1_pin_read;
  logic [1:0]  hist1_pin_half;
  logic [7:0]  hist1_pin_address;
  logic [23:0] hist1_pin_data;
  logic        coef_pin_enable;
  logic        coef_pin_write;
  logic        coef_pin_read;
  logic [7:0]  coef_pin_address;
  logic [23:0] coef_pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist0_pin_enable <= 1'b0;
      hist0_pin_write <= 1'b0;
      hist0_pin_read <= 1'b0;
      hist0_pin_half <= '0;
      hist0_pin_address <= '0;
      hist0_pin_data <= '0;
      hist1_pin_enable <= 1'b0;
      hist1_pin_write <= 1'b0;
      hist1_pin_read <= 1'b0;
      hist1_pin_half <= '0;
      hist1_pin_address <= '0;
      hist1_pin_data <= '0;
      coef_pin_enable <= 1'b0;
      coef_pin_write <= 1'b0;
      coef_pin_read <= 1'b0;
      coef_pin_address <= '0;
      coef_pin_data <= '0;
    end else begin
      hist0_pin_enable <= hist0_enable;
      hist0_pin_write <= hist0_write;
      hist0_pin_read <= hist0_enable & ~hist0_write;
      hist0_pin_half <= hist0_half;
      hist0_pin_address <= hist0_address;
      hist0_pin_data <= write_data;
      hist1_pin_enable <= hist1_enable;
      hist1_pin_write <= hist1_write;
      hist1_pin_read <= hist1_enable & ~hist1_write;
      hist1_pin_half <= hist1_half;
      hist1_pin_address <= hist1_address;
      hist1_pin_data <= hist1_from_result ? result : write_data;
      coef_pin_enable <= coef_enable;
      coef_pin_write <= coef_write;
      coef_pin_read <= coef_enable & ~coef_write;
      coef_pin_address <= coef_address;
      coef_pin_data <= write_data;
    end
  end

  // MACROS
  logic [47:0] hist0_data_out;
  logic [47:0] hist1_data_out;
  logic [31:0] coef_data_out;

  sram_1p_256x48 u_hist0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (hist0_pin_enable),
    .write        (hist0_pin_write),
    .read         (hist0_pin_read),
    .address      (hist0_pin_address),
    .write_half   (hist0_pin_half),
    .data_in      ({hist0_pin_data, hist0_pin_data}),
    .data_out     (hist0_data_out),
    .bist_active  (bist_active),
    .bist_start   (bist_start),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_mismatch (bist_mismatch[0])
  );

  sram_1p_256x48 u_hist1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (hist1_pin_enable),
    .write        (hist1_pin_write),
    .read         (hist1_pin_read),
    .address      (hist1_pin_address),
    .write_half   (hist1_pin_half),
    .data_in      ({hist1_pin_data, hist1_pin_data}),
    .data_out     (hist1_data_out),
    .bist_active  (bist_active),
    .bist_start   (bist_start),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_mismatch (bist_mismatch[1])
  );

  sram_1p_256x32 u_coef (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (coef_pin_enable),
    .write        (coef_pin_write),
    .read         (coef_pin_read),
    .address      (coef_pin_address),
    .data_in      ({{8{coef_pin_data[23]}}, coef_pin_data}),
    .data_out     (coef_data_out),
    .bist_active  (bist_active),
    .bist_start   (bist_start),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_mismatch (bist_mismatch[2])
  );

  // TAP CONTROL PIPELINE
  // One entry a stage: pin registers, macro read, read-data registers, multiplier stage 1, multiplier
  // stage 2 and the accumulator.
  logic       pin_valid;
  logic       pin_source;
  logic       pin_half;
  logic       pin_first;
  logic       pin_last;
  logic       read_valid;
  logic       read_source;
  logic       read_half;
  logic       read_first;
  logic       read_last;
  logic       data_valid;
  logic       data_source;
  logic       data_half;
  logic       data_first;
  logic       data_last;
  logic       product1_valid;
  logic       product1_first;
  logic       product1_last;
  logic       product2_valid;
  logic       product2_first;
  logic       product2_last;
  logic       accumulate_valid;
  logic       accumulate_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_source <= 1'b0;
      pin_half <= 1'b0;
      pin_first <= 1'b0;
      pin_last <= 1'b0;
      read_valid <= 1'b0;
      read_source <= 1'b0;
      read_half <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      data_valid <= 1'b0;
      data_source <= 1'b0;
      data_half <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      product1_valid <= 1'b0;
      product1_first <= 1'b0;
      product1_last <= 1'b0;
      product2_valid <= 1'b0;
      product2_first <= 1'b0;
      product2_last <= 1'b0;
      accumulate_valid <= 1'b0;
      accumulate_last <= 1'b0;
    end else begin
      pin_valid <= tap_valid;
      pin_source <= tap_source;
      pin_half <= tap_half;
      pin_first <= tap_first;
      pin_last <= tap_last;
      read_valid <= pin_valid;
      read_source <= pin_source;
      read_half <= pin_half;
      read_first <= pin_first;
      read_last <= pin_last;
      data_valid <= read_valid;
      data_source <= read_source;
      data_half <= read_half;
      data_first <= read_first;
      data_last <= read_last;
      product1_valid <= data_valid;
      product1_first <= data_first;
      product1_last <= data_last;
      product2_valid <= product1_valid;
      product2_first <= product1_first;
      product2_last <= product1_last;
      accumulate_valid <= product2_valid;
      accumulate_last <= product2_last;
    end
  end

  assign busy = pin_valid | read_valid | data_valid | product1_valid | product2_valid | accumulate_valid;

  // CLOCK GATES
  logic datapath_enable;
  logic datapath_clk;
  logic result_enable;
  logic result_clk;

  assign datapath_enable = read_valid | data_valid | product1_valid | product2_valid;
  assign result_enable = accumulate_valid & accumulate_last;

  clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_enable),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // READ-DATA REGISTERS
  // The macros need over 5 ns from clock to data at the slow corner, so their outputs go straight into
  // registers and the history half is chosen in the next stage.
  logic [47:0] hist0_word;
  logic [47:0] hist1_word;
  logic [23:0] coefficient;
  logic [23:0] sample;

  always_ff @(posedge datapath_clk) begin
    hist0_word <= hist0_data_out;
    hist1_word <= hist1_data_out;
    coefficient <= coef_data_out[23:0];
  end

  always_comb begin
    case ({data_source, data_half})
      2'b00:   sample = hist0_word[23:0];
      2'b01:   sample = hist0_word[47:24];
      2'b10:   sample = hist1_word[23:0];
      default: sample = hist1_word[47:24];
    endcase
  end

  // MULTIPLIER
  logic [47:0] product_sum;
  logic [47:0] product_carry;

  booth_multiplier u_multiplier (
    .clk          (datapath_clk),
    .multiplicand (sample),
    .multiplier   (coefficient),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  // ACCUMULATE
  // The first tap of a pass drops the old sum, so passes can follow each other without a gap.
  logic [47:0] accumulator;
  logic [47:0] accumulator_in;
  logic [47:0] folded_sum;
  logic [47:0] folded_carry;
  logic [47:0] accumulator_next;

  assign accumulator_in = product2_first ? 48'd0 : accumulator;

  carry_save_adder u_fold (
    .a     (product_sum),
    .b     (product_carry),
    .c     (accumulator_in),
    .sum   (folded_sum),
    .carry (folded_carry)
  );

  prefix_adder_48 u_adder (
    .a   (folded_sum),
    .b   (folded_carry),
    .sum (accumulator_next)
  );

  always_ff @(posedge datapath_clk) begin
    accumulator <= accumulator_next;
  end

  // ROUND AND SATURATE
  // The rounding constant is added to the 48-bit sum without wrapping, so only bits 47:22 take part.
  logic [25:0] shifted;
  logic [23:0] rounded;

  assign shifted = {accumulator[47], accumulator[47:23]} + {25'd0, accumulator[22]};

  always_comb begin
    if (shifted[25:23] == 3'b000 || shifted[25:23] == 3'b111) begin
      rounded = shifted[23:0];
    end else if (shifted[25]) begin
      rounded = 24'h800000;
    end else begin
      rounded = 24'h7FFFFF;
    end
  end

  always_ff @(posedge result_clk) begin
    result <= rounded;
  end

endmodule
