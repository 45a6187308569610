// Core side of the slot buffers: extract reads to the TDM transmit FIFO and insert writes from the sources.
module slot_core_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,
  input  logic        scan_en,
  input  logic        bist_active,
  input  logic [2:0]  a_index_gray,
  output logic [2:0]  write_index_gray,
  input  logic        table_request,
  input  logic [12:0] table_entry,
  output logic        table_acknowledge,
  input  logic        sample_valid,
  input  logic [3:0]  sample_microphone,
  input  logic [23:0] sample_value,
  input  logic        tdm_rx_empty,
  output logic        tdm_rx_read,
  input  logic [35:0] tdm_rx_data,
  input  logic        tdm_tx_full,
  output logic        tdm_tx_write,
  output logic [32:0] tdm_tx_data,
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

  localparam logic [1:0] ACTION_EXTRACT = 2'd1;
  localparam logic [1:0] ACTION_INSERT = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    EXTRACT,
    ROW_CHECK,
    INSERT,
    ROW_WAIT
  } state_t;

  state_t      state;
  logic [2:0]  a_index_sync;
  logic [2:0]  a_index_seen;
  logic [2:0]  a_index;
  logic        a_index_moved;
  logic        step_pending;
  logic [2:0]  step_index;
  logic [2:0]  extract_row;
  logic [2:0]  write_index;
  logic [2:0]  write_index_next;
  logic [2:0]  write_lead;                // write index less the step's A index
  logic        row_ahead;
  logic [3:0]  extract_channel;
  logic [5:0]  insert_slot;
  logic        discard;
  logic        table_request_sync;
  logic        table_write;
  logic        table_clk;
  logic [1:0]  table_action [64];
  logic [4:0]  table_channel [64];
  logic [15:0] microphone_sample_enable;
  logic [15:0] microphone_sample_clk;
  logic [23:0] microphone_sample [16];
  logic        tdm_word_enable;
  logic        tdm_word_clk;
  logic [31:0] tdm_word [16];

  // Extract pipeline: E1 winner, pins, macro read, push
  logic [63:0] extract_match;
  logic [7:0]  group_found;
  logic [2:0]  group_slot [8];
  logic        winner_found;
  logic [5:0]  winner_slot;
  logic        e1_valid;
  logic        e1_first;
  logic        e1_found;
  logic [5:0]  e1_slot;
  logic        e2_valid;
  logic        e2_first;
  logic        e2_found;
  logic        e2_up;
  logic        e3_valid;
  logic        e3_first;
  logic        e3_found;
  logic        e3_up;
  logic        tx_first;
  logic        tx_found;
  logic        tx_up;
  logic        tx_up_enable;
  logic        tx_dn_enable;
  logic        tx_up_clk;
  logic        tx_dn_clk;
  logic [31:0] tx_up_word;
  logic [31:0] tx_dn_word;

  // Insert pipeline: I1 table entry, pins
  logic        slot_write;
  logic        i1_valid;
  logic        i1_up;
  logic [4:0]  i1_slot;
  logic        i1_insert;
  logic [4:0]  i1_source;
  logic [31:0] insert_word;

  // INDEX CROSSING
  for (genvar i = 0; i < 3; i++) begin : gen_index_sync
    synchronizer u_index_sync (
      .clk   (clk),
      .rst_n (por_n),
      .d     (a_index_gray[i]),
      .q     (a_index_sync[i])
    );
  end

  // The seen copy follows the index through a core reset, so only a later change starts a frame step.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      a_index_seen <= 3'd0;
    end else begin
      a_index_seen <= a_index_sync;
    end
  end

  assign a_index_moved = (a_index_sync != a_index_seen);
  assign a_index[2] = a_index_seen[2];
  assign a_index[1] = a_index_seen[2] ^ a_index_seen[1];
  assign a_index[0] = a_index_seen[2] ^ a_index_seen[1] ^ a_index_seen[0];

  // WRITE INDEX
  assign write_index_next = write_index + 1'b1;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      write_index <= 3'd0;
      write_index_gray <= 3'd0;
    end else if (state == ROW_WAIT) begin
      write_index <= write_index_next;
      write_index_gray <= write_index_next ^ (write_index_next >> 1);
    end
  end

  // SLOT TABLE COPY
  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     (table_request),
    .q     (table_request_sync)
  );

  assign table_write = table_request_sync && !table_acknowledge;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      table_acknowledge <= 1'b0;
    end else if (table_write) begin
      table_acknowledge <= 1'b1;
    end else if (!table_request_sync) begin
      table_acknowledge <= 1'b0;
    end
  end

  // An entry is only seven flops, so the whole table shares one gate that opens on each table write, and
  // the entry select from the held table entry stays a load enable.
  clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_write),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk or negedge por_n) begin
    if (!por_n) begin
      for (int i = 0; i < 64; i++) begin
        table_action[i] <= 2'd0;
        table_channel[i] <= 5'd0;
      end
    end else begin
      table_action[table_entry[12:7]] <= table_entry[6:5];
      table_channel[table_entry[12:7]] <= table_entry[4:0];
    end
  end

  // SOURCES
  // One gate a microphone
  for (genvar i = 0; i < 16; i++) begin : gen_microphone_sample
    assign microphone_sample_enable[i] = sample_valid && (sample_microphone == 4'(i));

    clock_gate u_microphone_sample_gate (
      .clk       (clk),
      .enable    (microphone_sample_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (microphone_sample_clk[i])
    );

    always_ff @(posedge microphone_sample_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        microphone_sample[i] <= 24'd0;
      end else begin
        microphone_sample[i] <= sample_value;
      end
    end
  end

  // The channel number comes straight from the receive FIFO's storage on tdm_bclk, so it is kept off the gate
  // enable. One gate opens on every read that is not discarded, and the channel select stays a load enable.
  assign tdm_rx_read = ~tdm_rx_empty;
  assign tdm_word_enable = !tdm_rx_empty && !discard;

  clock_gate u_tdm_word_gate (
    .clk       (clk),
    .enable    (tdm_word_enable),
    .scan_en   (scan_en),
    .gated_clk (tdm_word_clk)
  );

  always_ff @(posedge tdm_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        tdm_word[i] <= 32'd0;
      end
    end else begin
      tdm_word[tdm_rx_data[35:32]] <= tdm_rx_data[31:0];
    end
  end

  // FRAME STEP CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step_pending <= 1'b0;
      step_index <= 3'd0;
      extract_row <= 3'd0;
      extract_channel <= 4'd0;
      insert_slot <= 6'd0;
      discard <= 1'b1;
    end else begin
      if (bist_active) begin
        step_pending <= 1'b0;
        discard <= 1'b1;
      end else if (a_index_moved) begin
        step_pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          extract_channel <= 4'd0;
          if (step_pending && !bist_active) begin
            state <= EXTRACT;
            step_pending <= a_index_moved;
            step_index <= a_index;
            extract_row <= a_index - 3'd2;
            discard <= 1'b0;
          end
        end

        // A core reset can cut the 16 pushes short, so the channel 0 word carries a group marker (bit 32) and
        // the TDM port drops any group that is not whole.
        EXTRACT: begin
          extract_channel <= extract_channel + 1'b1;
          if (extract_channel == 4'd15) begin
            state <= ROW_CHECK;
          end
        end

        ROW_CHECK: begin
          insert_slot <= 6'd0;
          if (bist_active || write_index == step_index + 3'd3) begin
            state <= IDLE;
          end else begin
            state <= INSERT;
          end
        end

        INSERT: begin
          insert_slot <= insert_slot + 1'b1;
          if (bist_active) begin
            state <= IDLE;
          end else if (insert_slot == 6'd63) begin
            state <= ROW_WAIT;
          end
        end

        // The last write of the row reaches the macro here, and the write index steps
        ROW_WAIT: begin
          state <= ROW_CHECK;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // EXTRACT WINNER
  // Later slots win, so each group of eight and then the groups are searched from the top.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      extract_match[i] = (table_action[i] == ACTION_EXTRACT) && (table_channel[i] == {1'b0, extract_channel});
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_found[g] = |extract_match[g*8 +: 8];
      group_slot[g] = 3'd0;
      for (int i = 0; i < 8; i++) begin
        if (extract_match[g*8 + i]) begin
          group_slot[g] = 3'(i);
        end
      end
    end
    winner_found = |group_found;
    winner_slot = 6'd0;
    for (int g = 0; g < 8; g++) begin
      if (group_found[g]) begin
        winner_slot = {3'(g), group_slot[g]};
      end
    end
  end

  // EXTRACT PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_first <= 1'b0;
      e1_found <= 1'b0;
      e1_slot <= 6'd0;
      e2_valid <= 1'b0;
      e2_first <= 1'b0;
      e2_found <= 1'b0;
      e2_up <= 1'b0;
      e3_valid <= 1'b0;
      e3_first <= 1'b0;
      e3_found <= 1'b0;
      e3_up <= 1'b0;
      tdm_tx_write <= 1'b0;
      tx_first <= 1'b0;
      tx_found <= 1'b0;
      tx_up <= 1'b0;
    end else begin
      e1_valid <= (state == EXTRACT);
      e1_first <= (state == EXTRACT) && (extract_channel == 4'd0);
      e1_found <= winner_found;
      e1_slot <= winner_slot;
      e2_valid <= e1_valid;
      e2_first <= e1_first;
      e2_found <= e1_found & ~bist_active;
      e2_up <= e1_slot[5];
      e3_valid <= e2_valid;
      e3_first <= e2_first;
      e3_found <= e2_found;
      e3_up <= e2_up;
      tdm_tx_write <= e3_valid;
      tx_first <= e3_first;
      tx_found <= e3_valid && e3_found;
      tx_up <= e3_up;
    end
  end

  // The word that E3 pushes is taken straight from the read data of the slot buffer that holds it, into a
  // register of that buffer's own, and the select and the zero of a slot with no match follow the registers.
  // The read data path is then the macro's access and a wire; the multiplexer and the long wire to the
  // transmit FIFO's storage take the next cycle. On each push (tdm_tx_write) tdm_tx_data is the word that a
  // register taking found ? (up ? up_data_out : dn_data_out) : 0 would hold; between pushes it is zero.
  // A register loads only for a push whose word it holds, at most 16 times a frame.
  assign tx_up_enable = e3_valid && e3_found && e3_up;
  assign tx_dn_enable = e3_valid && e3_found && !e3_up;

  clock_gate u_tx_up_gate (
    .clk       (clk),
    .enable    (tx_up_enable),
    .scan_en   (scan_en),
    .gated_clk (tx_up_clk)
  );

  clock_gate u_tx_dn_gate (
    .clk       (clk),
    .enable    (tx_dn_enable),
    .scan_en   (scan_en),
    .gated_clk (tx_dn_clk)
  );

  always_ff @(posedge tx_up_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_up_word <= 32'd0;
    end else begin
      tx_up_word <= up_data_out;
    end
  end

  always_ff @(posedge tx_dn_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_dn_word <= 32'd0;
    end else begin
      tx_dn_word <= dn_data_out;
    end
  end

  assign tdm_tx_data = {tx_first, !tx_found ? 32'd0 : tx_up ? tx_up_word : tx_dn_word};

  // INSERT PIPELINE
  // Extract slots are written only in the rows one and two ahead of the step's A index. A catch-up after BIST
  // or a core reset also reaches older rows, into which the line side may be extracting at the time.
  assign write_lead = write_index - step_index;
  assign row_ahead = (write_lead == 3'd1) || (write_lead == 3'd2);
  assign slot_write = row_ahead || (table_action[insert_slot] != ACTION_EXTRACT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
      i1_up <= 1'b0;
      i1_slot <= 5'd0;
      i1_insert <= 1'b0;
      i1_source <= 5'd0;
    end else begin
      i1_valid <= (state == INSERT) & slot_write & ~bist_active;
      i1_up <= insert_slot[5];
      i1_slot <= insert_slot[4:0];
      i1_insert <= (table_action[insert_slot] == ACTION_INSERT);
      i1_source <= table_channel[insert_slot];
    end
  end

  // Sources 0 to 15 are microphones, left-justified; 16 to 31 are TDM input channels
  always_comb begin
    if (!i1_insert) begin
      insert_word = 32'd0;
    end else if (i1_source[4]) begin
      insert_word = tdm_word[i1_source[3:0]];
    end else begin
      insert_word = {microphone_sample[i1_source[3:0]], 8'h00};
    end
  end

  // PORT B PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_enable <= 1'b0;
      dn_write <= 1'b0;
      dn_read <= 1'b0;
      dn_address <= 8'd0;
      dn_data_in <= 32'd0;
      up_enable <= 1'b0;
      up_write <= 1'b0;
      up_read <= 1'b0;
      up_address <= 8'd0;
      up_data_in <= 32'd0;
    end else begin
      dn_read <= e1_valid & e1_found & ~e1_slot[5] & ~bist_active;
      dn_write <= i1_valid & ~i1_up & ~bist_active;
      dn_enable <= ((e1_valid & e1_found & ~e1_slot[5]) | (i1_valid & ~i1_up)) & ~bist_active;
      up_read <= e1_valid & e1_found & e1_slot[5] & ~bist_active;
      up_write <= i1_valid & i1_up & ~bist_active;
      up_enable <= ((e1_valid & e1_found & e1_slot[5]) | (i1_valid & i1_up)) & ~bist_active;
      if (e1_valid) begin
        dn_address <= {extract_row, e1_slot[4:0]};
        up_address <= {extract_row, e1_slot[4:0]};
      end else begin
        dn_address <= {write_index, i1_slot};
        up_address <= {write_index, i1_slot};
      end
      dn_data_in <= insert_word;
      up_data_in <= insert_word;
    end
  end

endmodule
