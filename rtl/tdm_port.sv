// TDM master port, two lanes each way, eight 32-bit slots a lane in each 256-bit frame.
module tdm_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  divider_count,
  input  logic [1:0]  tdm_din,
  output logic [1:0]  tdm_dout,
  output logic        tdm_fsync,
  input  logic [4:0]  tx_level,
  output logic        tx_read,
  input  logic [32:0] tx_data,
  input  logic        rx_full,
  output logic        rx_write,
  output logic [35:0] rx_data
);

  localparam logic [7:0] FILL_PERIOD = 8'd240;

  logic [7:0]  period_sample;
  logic [7:0]  period_ending;
  logic [7:0]  period_starting;
  logic        slot_starting;
  logic        slot_valid;
  logic        head_marked;
  logic        head_present;
  logic        group_ready;
  logic        group_broken;
  logic        take_active;
  logic        group_taken;
  logic        frame_valid;
  logic [3:0]  load_index;
  logic [31:0] tx_buffer [16];
  logic [30:0] tx_shift [2];
  logic [31:0] tx_slot_word [2];
  logic [30:0] rx_shift [2];
  logic [31:0] rx_buffer [16];
  logic        rx_frame_whole;
  logic        push_active;
  logic [3:0]  push_index;
  logic [15:0] tx_word_enable;
  logic [15:0] tx_word_clk;
  logic [7:0]  rx_slot_enable;
  logic [7:0]  rx_slot_clk;

  // BIT PERIOD
  // tdm_bclk falls when the line divider steps from 4k+1 to 4k+2, in the middle of bit period k, where
  // divider_count[9:2] is k on both sides of the edge. Sampling it there needs no hold repair against the line
  // clock and gives the period number two line cycles away from any change, including the steering hold.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_sample <= 8'd0;
    end else begin
      period_sample <= divider_count[9:2];
    end
  end

  assign period_ending = period_sample;
  assign period_starting = period_sample + 1'b1;
  assign slot_starting = (period_starting[4:0] == 5'd0);

  // TRANSMIT FIFO READ
  // The 16 words are read in the last 16 bit periods before the frame, when every buffered word of the current
  // frame is already in its lane shift register, so the FIFO is checked 16 bit periods ahead of the frame start.
  // A reset on either side can leave part of a group in the FIFO. Bit 32 marks the channel 0 word, so a group is
  // taken only from a marked head with 16 words present. Any other head at the check is dropped, and outside a
  // take every unmarked head is dropped at once, so the next group is found before its own check.
  assign head_marked = tx_data[32];
  assign head_present = (tx_level != 5'd0);
  assign group_ready = head_marked && (tx_level >= 5'd16);
  assign group_broken = take_active && (load_index != 4'd0) && head_marked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_active <= 1'b0;
      load_index <= 4'd0;
    end else if (period_starting == FILL_PERIOD) begin
      take_active <= group_ready;
      load_index <= 4'd0;
    end else if (take_active) begin
      load_index <= load_index + 1'b1;
      if (load_index == 4'd15 || group_broken) begin
        take_active <= 1'b0;
      end
    end
  end

  // The read looks at the head word combinationally, which the bit period easily allows. A marked word after
  // the first starts a group that was pushed while the short one still filled the FIFO, so some of its words
  // were dropped as full. The take drops that word as well and stops, and the rest of that group is dropped
  // as unmarked heads. Leaving it at the head would let a FIFO of one group repeat the short take forever.
  always_comb begin
    if (take_active) begin
      tx_read = 1'b1;
    end else if (period_starting == FILL_PERIOD) begin
      tx_read = head_present && !group_ready;
    end else begin
      tx_read = head_present && !head_marked;
    end
  end

  // A take that meets a marked word ends there, so reaching the last word unbroken means the group is whole
  assign group_taken = take_active && (load_index == 4'd15) && !group_broken;

  for (genvar i = 0; i < 16; i++) begin : gen_tx_word
    logic [31:0] word;

    assign tx_word_enable[i] = take_active && tx_read && (load_index == 4'(i));

    clock_gate u_tx_word_gate (
      .clk       (clk),
      .enable    (tx_word_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (tx_word_clk[i])
    );

    always_ff @(posedge tx_word_clk[i]) begin
      word <= tx_data[31:0];
    end

    assign tx_buffer[i] = word;
  end

  // TRANSMIT LANES
  // The last word is read at the edge that starts the frame.
  assign slot_valid = (period_starting == 8'd0) ? group_taken : frame_valid;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      tx_slot_word[l] = slot_valid ? tx_buffer[{1'(l), period_starting[7:5]}] : 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      tdm_fsync <= 1'b0;
      tdm_dout <= 2'b00;
      tx_shift[0] <= 31'd0;
      tx_shift[1] <= 31'd0;
    end else begin
      tdm_fsync <= (period_starting == 8'd0);
      if (period_starting == 8'd0) begin
        frame_valid <= group_taken;
      end
      for (int l = 0; l < 2; l++) begin
        if (slot_starting) begin
          tdm_dout[l] <= tx_slot_word[l][31];
          tx_shift[l] <= tx_slot_word[l][30:0];
        end else begin
          tdm_dout[l] <= tx_shift[l][30];
          tx_shift[l] <= {tx_shift[l][29:0], 1'b0};
        end
      end
    end
  end

  // RECEIVE LANES
  // The bit of period k is sampled at the rising edge that ends it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_shift[0] <= 31'd0;
      rx_shift[1] <= 31'd0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        rx_shift[l] <= {rx_shift[l][29:0], tdm_din[l]};
      end
    end
  end

  // Slot p of both lanes shares one gate.
  for (genvar p = 0; p < 8; p++) begin : gen_rx_slot
    logic [31:0] lane0_word;
    logic [31:0] lane1_word;

    assign rx_slot_enable[p] = (period_ending[4:0] == 5'd31) && (period_ending[7:5] == 3'(p));

    clock_gate u_rx_slot_gate (
      .clk       (clk),
      .enable    (rx_slot_enable[p]),
      .scan_en   (scan_en),
      .gated_clk (rx_slot_clk[p])
    );

    always_ff @(posedge rx_slot_clk[p]) begin
      lane0_word <= {rx_shift[0], tdm_din[0]};
      lane1_word <= {rx_shift[1], tdm_din[1]};
    end

    assign rx_buffer[p] = lane0_word;
    assign rx_buffer[p + 8] = lane1_word;
  end

  // RECEIVE FIFO WRITE
  // Only a frame received from its first bit is pushed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_frame_whole <= 1'b0;
      push_active <= 1'b0;
      push_index <= 4'd0;
      rx_write <= 1'b0;
      rx_data <= 36'd0;
    end else begin
      if (period_ending == 8'd255) begin
        rx_frame_whole <= 1'b1;
      end
      if (period_ending == 8'd255 && rx_frame_whole) begin
        push_active <= 1'b1;
        push_index <= 4'd0;
      end else if (push_active) begin
        push_index <= push_index + 1'b1;
        if (push_index == 4'd15) begin
          push_active <= 1'b0;
        end
      end
      rx_write <= push_active;
      rx_data <= {push_index, rx_buffer[push_index]};
    end
  end

endmodule
