// Schedules the half-band and compensation passes over the MAC columns and loads their coefficients.
module decimation_sequencer #(
  parameter int MAC_COLUMNS = 2,
  parameter int COMMAND_BITS = 64,
  parameter int RESULT_BITS = 24
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                bist_active,
  input  logic                                cic_empty,
  output logic                                cic_read,
  input  logic [22:0]                         cic_data,
  output logic [MAC_COLUMNS*COMMAND_BITS-1:0] column_command,
  input  logic [MAC_COLUMNS*RESULT_BITS-1:0]  column_result,
  input  logic [MAC_COLUMNS-1:0]              column_busy,
  output logic                                sample_valid,
  output logic [3:0]                          sample_microphone,
  output logic [23:0]                         sample_value,
  output logic                                running,
  output logic [15:0]                         mac_cycles,
  output logic                                mac_cycles_toggle
);

  // Column c serves PDM lines c, c + MAC_COLUMNS and so on. Its local microphone k is microphone k[0] of its
  // own line k / 2, and column 0 has the most lines.
  localparam int LINES = (8 + MAC_COLUMNS - 1) / MAC_COLUMNS;
  localparam int MICROPHONES = 2 * LINES;
  localparam int HALF_BAND_TAPS = 33;
  localparam int COMPENSATION_TAPS = 64;
  localparam int PIPELINE_DEPTH = 7;  // tap command to column result

  typedef enum logic [2:0] {
    BIST_WAIT,
    CLEAR,
    LOAD,
    IDLE,
    HALF_BAND,
    GAP,
    COMPENSATION
  } state_t;

  function automatic logic column_has(input int column, input logic [2:0] microphone);
    return int'(microphone[2:1]) * MAC_COLUMNS + column < 8;
  endfunction

  // Column and hist0 row of each PDM line as {row, column}, worked out at elaboration
  function automatic logic [31:0] line_places();
    logic [31:0] places;
    for (int line = 0; line < 8; line++) begin
      places[4*line +: 4] = {2'(line / MAC_COLUMNS), 2'(line % MAC_COLUMNS)};
    end
    return places;
  endfunction

  localparam logic [31:0] LINE_PLACES = line_places();

  state_t     state;
  logic [7:0] step;
  logic [2:0] microphone;
  logic [5:0] offset;
  logic [5:0] position0;         // hist0 ring position of the current quarter
  logic [5:0] position1;         // hist1 ring position of the latest half-band round
  logic [5:0] half_band_base;
  logic       final_round;       // quarter 3, compensation follows
  logic       synced;

  // CIC WORDS
  // A word is registered before use because the FIFO read data comes straight from its storage mux.
  logic        word_valid;
  logic [22:0] word;
  logic [1:0]  word_quarter;
  logic [3:0]  word_microphone;
  logic [23:0] word_sample;
  logic [2:0]  word_line;
  logic [1:0]  word_column;
  logic [1:0]  word_row;
  logic        word_start;
  logic        word_trigger;
  logic        word_write;
  logic        word_discard;
  logic        word_clk;

  assign word_quarter = word[22:21];
  assign word_microphone = word[20:17];
  assign word_line = word_microphone[3:1];
  assign word_column = LINE_PLACES[4*word_line +: 2];
  assign word_row = LINE_PLACES[4*word_line+2 +: 2];
  assign word_sample = {word[16:0] - 17'd32768, 7'd0};
  assign word_start = (word_quarter == 2'd0) && (word_microphone == 4'd0);
  assign word_trigger = (word_microphone == 4'd15) && word_quarter[0];

  // Samples go to hist0 only outside the half-band passes. A quarter that ends during the compensation
  // passes waits in the register until they finish with hist1.
  assign word_write = word_valid && (synced || word_start)
                      && ((state == IDLE) || (state == COMPENSATION && !word_trigger));
  assign word_discard = word_valid && (!running || (!synced && !word_start));
  assign cic_read = !cic_empty && !word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (cic_read) begin
      word_valid <= 1'b1;
    end else if (word_write || word_discard) begin
      word_valid <= 1'b0;
    end
  end

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (cic_read),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= cic_data;
    end
  end

  // RESULT TIMING
  // A pass result is in the column's result register PIPELINE_DEPTH cycles after the last tap command.
  // Half-band results are then written back to hist1, compensation results are sent out.
  logic       pending;
  logic       pending_compensation;
  logic [2:0] pending_microphone;
  logic [2:0] pending_count;
  logic       last_tap;
  logic       writeback;

  assign last_tap = (state == HALF_BAND && step == 8'(HALF_BAND_TAPS - 1))
                    || (state == COMPENSATION && step == 8'(COMPENSATION_TAPS - 1));
  assign writeback = pending && !pending_compensation && (pending_count == 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_compensation <= 1'b0;
      pending_microphone <= '0;
      pending_count <= '0;
    end else if (state == BIST_WAIT) begin
      pending <= 1'b0;
    end else if (last_tap) begin
      pending <= 1'b1;
      pending_compensation <= (state == COMPENSATION);
      pending_microphone <= microphone;
      pending_count <= 3'(PIPELINE_DEPTH);
    end else if (pending) begin
      pending_count <= pending_count - 3'd1;
      if (pending_count == 3'd0) begin
        pending <= 1'b0;
      end
    end
  end

  // STEP COUNTER
  // Holds in IDLE and through BIST
  logic       step_enable;
  logic       step_clk;
  logic [7:0] step_next;

  assign step_enable = !bist_active
                       && ((state == BIST_WAIT) || (state == CLEAR) || (state == LOAD) || (state == HALF_BAND)
                           || (state == GAP) || (state == COMPENSATION) || (word_write && word_trigger));

  always_comb begin
    step_next = step + 8'd1;
    case (state)
      BIST_WAIT: begin
        step_next = '0;
      end

      HALF_BAND: begin
        if (step == 8'(HALF_BAND_TAPS - 1)) begin
          step_next = '0;
        end
      end

      GAP: begin
        if (step == 8'(PIPELINE_DEPTH - 1)) begin
          step_next = '0;
        end
      end

      COMPENSATION: begin
        if (step == 8'(COMPENSATION_TAPS - 1)) begin
          step_next = '0;
        end
      end

      default: begin
      end
    endcase

    if (word_write && word_trigger) begin
      step_next = '0;
    end
  end

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step_enable),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= step_next;
    end
  end

  // SCHEDULE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BIST_WAIT;
      microphone <= '0;
      offset <= '0;
      position0 <= '0;
      position1 <= '0;
      half_band_base <= '0;
      final_round <= 1'b0;
      synced <= 1'b0;
      running <= 1'b0;
    end else if (bist_active) begin
      state <= BIST_WAIT;
      synced <= 1'b0;
      running <= 1'b0;
    end else begin
      case (state)
        BIST_WAIT: begin
          state <= CLEAR;
        end

        CLEAR: begin
          if (step == 8'd255) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          if (step == 8'(HALF_BAND_TAPS + COMPENSATION_TAPS - 1)) begin
            state <= IDLE;
            running <= 1'b1;
            position0 <= '0;
            position1 <= '0;
          end
        end

        HALF_BAND: begin
          if (step == 8'(HALF_BAND_TAPS - 1)) begin
            offset <= '0;
            microphone <= microphone + 3'd1;
            if (microphone == 3'(MICROPHONES - 1) && final_round) begin
              state <= GAP;
            end else if (microphone == 3'(MICROPHONES - 1)) begin
              state <= IDLE;
            end
          end else begin
            // non-zero taps sit at even offsets, except the centre tap at 31
            offset <= offset + ((offset == 6'd30 || offset == 6'd31) ? 6'd1 : 6'd2);
          end
        end

        // hist1 stays idle until the last half-band result is written
        GAP: begin
          microphone <= '0;
          if (step == 8'(PIPELINE_DEPTH - 1)) begin
            state <= COMPENSATION;
          end
        end

        COMPENSATION: begin
          if (step == 8'(COMPENSATION_TAPS - 1)) begin
            microphone <= microphone + 3'd1;
            if (microphone == 3'(MICROPHONES - 1)) begin
              state <= IDLE;
            end
          end
        end

        default: begin
        end
      endcase

      if (word_write) begin
        synced <= 1'b1;
        if (word_microphone == 4'd15) begin
          position0 <= position0 + 6'd1;
          if (word_trigger) begin
            state <= HALF_BAND;
            offset <= '0;
            microphone <= '0;
            half_band_base <= position0;
            position1 <= position1 + 6'd1;
            final_round <= word_quarter[1];
          end
        end
      end
    end
  end

  // COEFFICIENT TABLE
  logic [23:0] table_coefficient;

  coefficient_table u_table (
    .address     (step[6:0]),
    .coefficient (table_coefficient)
  );

  // COLUMN COMMANDS
  logic [MAC_COLUMNS-1:0] tap_valid;
  logic                   tap_source;
  logic                   tap_half;
  logic                   tap_first;
  logic                   tap_last;
  logic [MAC_COLUMNS-1:0] hist0_enable;
  logic                   hist0_write;
  logic [1:0]             hist0_half;
  logic [7:0]             hist0_address;
  logic [MAC_COLUMNS-1:0] hist1_enable;
  logic                   hist1_write;
  logic [1:0]             hist1_half;
  logic [7:0]             hist1_address;
  logic                   hist1_from_result;
  logic [MAC_COLUMNS-1:0] coef_enable;
  logic                   coef_write;
  logic [7:0]             coef_address;
  logic [23:0]            write_data;

  always_comb begin
    tap_valid = '0;
    tap_source = 1'b0;
    tap_half = microphone[0];
    tap_first = (step == 8'd0);
    tap_last = last_tap;
    hist0_enable = '0;
    hist0_write = 1'b0;
    hist0_half = 2'b11;
    hist0_address = step;
    hist1_enable = '0;
    hist1_write = 1'b0;
    hist1_half = 2'b11;
    hist1_address = step;
    hist1_from_result = 1'b0;
    coef_enable = '0;
    coef_write = 1'b0;
    coef_address = step;
    write_data = '0;

    case (state)
      CLEAR: begin
        hist0_enable = '1;
        hist0_write = 1'b1;
        hist1_enable = '1;
        hist1_write = 1'b1;
      end

      LOAD: begin
        coef_enable = '1;
        coef_write = 1'b1;
        write_data = table_coefficient;
      end

      HALF_BAND: begin
        for (int c = 0; c < MAC_COLUMNS; c++) begin
          tap_valid[c] = column_has(c, microphone);
        end
        hist0_enable = tap_valid;
        hist0_address = {microphone[2:1], half_band_base - offset};
        coef_enable = tap_valid;
      end

      COMPENSATION: begin
        for (int c = 0; c < MAC_COLUMNS; c++) begin
          tap_valid[c] = column_has(c, microphone);
        end
        tap_source = 1'b1;
        hist1_enable = tap_valid;
        hist1_address = {microphone[2:1], position1 - step[5:0]};
        coef_enable = tap_valid;
        coef_address = step + 8'(HALF_BAND_TAPS);
      end

      default: begin
      end
    endcase

    // CIC samples go in while the half-band passes leave hist0 alone
    if (word_write) begin
      for (int c = 0; c < MAC_COLUMNS; c++) begin
        hist0_enable[c] = (word_column == 2'(c));
      end
      hist0_write = 1'b1;
      hist0_half = word_microphone[0] ? 2'b10 : 2'b01;
      hist0_address = {word_row, position0};
      write_data = word_sample;
    end

    if (writeback) begin
      for (int c = 0; c < MAC_COLUMNS; c++) begin
        hist1_enable[c] = column_has(c, pending_microphone);
      end
      hist1_write = 1'b1;
      hist1_half = pending_microphone[0] ? 2'b10 : 2'b01;
      hist1_address = {pending_microphone[2:1], position1};
      hist1_from_result = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_command <= '0;
    end else begin
      for (int c = 0; c < MAC_COLUMNS; c++) begin
        column_command[c*COMMAND_BITS +: COMMAND_BITS] <= {
          tap_valid[c], tap_source, tap_half, tap_first, tap_last,
          hist0_enable[c], hist0_write, hist0_half, hist0_address,
          hist1_enable[c], hist1_write, hist1_half, hist1_address, hist1_from_result,
          coef_enable[c], coef_write, coef_address,
          write_data};
      end
    end
  end

  // SAMPLES
  // The results of one compensation pass stay in the column registers for a whole pass, so they are sent
  // one column a cycle.
  logic       emitting;
  logic       emit_start;
  logic [1:0] emit_column;
  logic [2:0] emit_microphone;
  logic [2:0] emit_line;
  logic       sample_enable;
  logic       sample_clk;

  assign emit_line = 3'(int'(emit_microphone[2:1]) * MAC_COLUMNS + int'(emit_column));
  assign emit_start = pending && pending_compensation && (pending_count == 3'd0) && (state != BIST_WAIT);
  assign sample_enable = emitting && !emit_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emitting <= 1'b0;
      emit_column <= '0;
      emit_microphone <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= 1'b0;
      if (emit_start) begin
        emitting <= 1'b1;
        emit_column <= '0;
        emit_microphone <= pending_microphone;
      end else if (emitting) begin
        sample_valid <= column_has(int'(emit_column), emit_microphone);
        emit_column <= emit_column + 2'd1;
        if (emit_column == 2'(MAC_COLUMNS - 1)) begin
          emitting <= 1'b0;
        end
      end
    end
  end

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_enable),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_microphone <= '0;
      sample_value <= '0;
    end else begin
      sample_microphone <= {emit_line, emit_microphone[0]};
      sample_value <= column_result[int'(emit_column)*RESULT_BITS +: 24];
    end
  end

  // MAC CYCLES
  // A frame is counted from one write of quarter 1's first word to the next. The columns are idle then, from
  // the end of the compensation passes to the first half-band pass. A boundary inside a pass would let a shifted
  // arrival move busy cycles into one frame, and the held maximum would keep them.
  logic [15:0]                  busy_count [MAC_COLUMNS];
  logic [15:0]                  busiest;
  logic                         frame_end;
  logic                         window_open;
  logic                         peak_ready;
  logic [15:0]                  frame_peak;
  logic [MAC_COLUMNS-1:0]       busy_count_enable;
  logic [MAC_COLUMNS-1:0]       busy_count_clk;
  logic                         frame_peak_clk;
  logic                         mac_cycles_clk;

  assign frame_end = word_write && (word_quarter == 2'd1) && (word_microphone == 4'd0);

  always_comb begin
    busiest = busy_count[0];
    for (int c = 1; c < MAC_COLUMNS; c++) begin
      if (busy_count[c] > busiest) begin
        busiest = busy_count[c];
      end
    end
  end

  // One counter a column
  for (genvar c = 0; c < MAC_COLUMNS; c++) begin : gen_busy_count
    assign busy_count_enable[c] = frame_end || column_busy[c];

    clock_gate u_busy_count_gate (
      .clk       (clk),
      .enable    (busy_count_enable[c]),
      .scan_en   (scan_en),
      .gated_clk (busy_count_clk[c])
    );

    always_ff @(posedge busy_count_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        busy_count[c] <= '0;
      end else if (frame_end) begin
        busy_count[c] <= 16'(column_busy[c]);
      end else begin
        busy_count[c] <= busy_count[c] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      peak_ready <= 1'b0;
    end else begin
      peak_ready <= frame_end & window_open;
      if (bist_active) begin
        window_open <= 1'b0;
      end else if (frame_end) begin
        window_open <= 1'b1;
      end
    end
  end

  clock_gate u_frame_peak_gate (
    .clk       (clk),
    .enable    (frame_end),
    .scan_en   (scan_en),
    .gated_clk (frame_peak_clk)
  );

  always_ff @(posedge frame_peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_peak <= '0;
    end else begin
      frame_peak <= busiest;
    end
  end

  // Held maximum, sent every frame
  // The toggle moves also when the maximum holds, so that the line side's copy, which a line reset clears,
  // returns with the first frame counted after it.
  clock_gate u_mac_cycles_gate (
    .clk       (clk),
    .enable    (peak_ready),
    .scan_en   (scan_en),
    .gated_clk (mac_cycles_clk)
  );

  always_ff @(posedge mac_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_cycles <= '0;
      mac_cycles_toggle <= 1'b0;
    end else begin
      if (frame_peak > mac_cycles) begin
        mac_cycles <= frame_peak;
      end
      mac_cycles_toggle <= ~mac_cycles_toggle;
    end
  end

endmodule
