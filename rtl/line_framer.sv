// Framer of one line direction: descrambling, slot extract and insert, and four-cycle pass-through.
module line_framer #(
  parameter int          UPSTREAM  = 0,
  parameter logic [15:0] SYNC_WORD = 16'hE4B1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx,
  output logic        rx_bit,
  input  logic [9:0]  own_bit_count,
  input  logic        own_locked,
  input  logic [9:0]  a_bit_count,
  input  logic        a_locked,
  input  logic        originate,
  input  logic        transmit_enable,
  input  logic [5:0]  slot_count,
  input  logic [2:0]  width_code,
  input  logic [63:0] actions,
  output logic        frame_start,
  output logic        frame_end,
  input  logic [2:0]  frame_index,
  output logic        ext_write,
  output logic [7:0]  ext_address,
  output logic [31:0] ext_word,
  output logic        ins_read,
  output logic [7:0]  ins_address,
  input  logic [31:0] ins_word,
  output logic        control_valid,
  output logic [63:0] control_frame,
  output logic        control_crc_ok,
  input  logic        response_pending,
  input  logic [63:0] response_frame,
  output logic        response_taken,
  output logic        crc_error,
  output logic        tx,
  output logic        tx_en
);

  localparam logic [1:0] ACTION_EXTRACT = 2'd1;
  localparam logic [1:0] ACTION_INSERT = 2'd2;

  function automatic logic [3:0] slot_crc_step(input logic [3:0] crc, input logic data);
    logic feedback;
    feedback = crc[3] ^ data;
    slot_crc_step = {crc[2:0], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);
  endfunction

  function automatic logic [7:0] frame_crc_step(input logic [7:0] crc, input logic data);
    logic feedback;
    feedback = crc[7] ^ data;
    frame_crc_step = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
  endfunction

  // STAGE 0
  // position0 and lock_now describe the bit on rx_bit; an originated stream runs on the A count. originate
  // changes only as the A count wraps, so that an originated superframe enters with its bit 0.
  logic [9:0] position0;
  logic       lock_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_bit <= 1'b0;
    end else begin
      rx_bit <= rx;
    end
  end

  assign position0 = originate ? a_bit_count : own_bit_count;
  assign lock_now = originate ? a_locked : own_locked;
  assign frame_end = (position0 == 10'd1023);

  // STAGE 1 REGISTERS
  logic       stage1_bit;
  logic [9:0] position1;
  logic       locked1;
  logic       originate1;  // source of the stage-1 bit
  logic       active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_bit <= 1'b0;
      position1 <= '0;
      locked1 <= 1'b0;
      originate1 <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      stage1_bit <= rx_bit;
      position1 <= position0;
      locked1 <= lock_now;
      originate1 <= originate;
      frame_start <= (position0 == 10'd0);
    end
  end

  // DESCRAMBLER
  logic [14:0] scrambler;
  logic        scrambler_valid;
  logic        scrambler_out;
  logic        scrambled;
  logic        sync_bit;
  logic        received_raw;
  logic        received_data;

  assign scrambler_out = scrambler[14] ^ scrambler[13];
  assign scrambled = (position1[9:4] != 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambler <= '1;
    end else if (position0 == 10'd16) begin
      scrambler <= '1;
    end else begin
      scrambler <= {scrambler[13:0], scrambler_out};
    end
  end

  // A stream taken up part way through has no scrambler state until its next bit 16, and actions wait for it.
  // So a response frame cut by a change of originate does not run on into the new stream, and the slots of a
  // forwarded superframe joined after its bit 16 pass unchanged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambler_valid <= 1'b0;
    end else if (position0 == 10'd16) begin
      scrambler_valid <= 1'b1;
    end else if (originate != originate1) begin
      scrambler_valid <= 1'b0;
    end
  end

  // The live lock term stops actions in the first cycle after a clock gap.
  assign active = locked1 && lock_now && scrambler_valid;

  // Originated stream: sync word, then scrambled zero.
  assign sync_bit = SYNC_WORD[~position1[3:0]];
  assign received_raw = originate1 ? (scrambled ? scrambler_out : sync_bit) : stage1_bit;
  assign received_data = received_raw ^ (scrambled & scrambler_out);

  // SLOT GEOMETRY
  logic [5:0] slot_width;
  logic [5:0] slot_last;
  logic [9:0] lead_start;
  logic [5:0] count_clamped;
  logic [5:0] fit_limit;
  logic [5:0] effective_count;
  logic [4:0] justify_shift;

  assign slot_width = (width_code == 3'd7) ? 6'd32 : {1'b0, width_code, 2'b00} + 6'd8;
  assign slot_last = slot_width + 6'd3;
  assign lead_start = 10'd76 - {4'd0, slot_width};
  assign count_clamped = slot_count[5] ? 6'd32 : slot_count;
  assign justify_shift = 5'(6'd32 - slot_width);

  // Slots whose CRC would pass bit 1,023: 28-bit slots fit 29 times, 32-bit slots 26 times.
  always_comb begin
    case (width_code)
      3'd5:    fit_limit = 6'd29;
      3'd6:    fit_limit = 6'd26;
      3'd7:    fit_limit = 6'd26;
      default: fit_limit = 6'd32;
    endcase
  end

  assign effective_count = (count_clamped < fit_limit) ? count_clamped : fit_limit;

  // SLOT TRACKER
  // The tracker describes the stage-1 bit. It starts one slot early (number 63, never processed), so that
  // the read for every slot, slot 0 included, is issued during the slot before it.
  logic       tracking;
  logic [5:0] slot_number;
  logic [5:0] slot_bit;
  logic [1:0] slot_action;
  logic       slot_clean;
  logic [5:0] next_slot;
  logic [1:0] next_action;
  logic       slot_end;
  logic       in_slot;
  logic       data_phase;
  logic       lead_begin;
  logic       slot_step_enable;
  logic       slot_step_clk;

  assign next_slot = slot_number + 6'd1;
  assign next_action = actions[{next_slot[4:0], 1'b0} +: 2];
  assign slot_end = (slot_bit == slot_last);
  assign in_slot = tracking && !slot_number[5];
  assign data_phase = (slot_bit < slot_width);
  assign lead_begin = (position0 == lead_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      slot_bit <= '0;
    end else if (lead_begin) begin
      tracking <= 1'b1;
      slot_bit <= '0;
    end else if (position0 == 10'd0) begin
      tracking <= 1'b0;
    end else if (tracking) begin
      if (slot_end) begin
        slot_bit <= '0;
        if (next_slot == effective_count) begin
          tracking <= 1'b0;
        end
      end else begin
        slot_bit <= slot_bit + 6'd1;
      end
    end
  end

  assign slot_step_enable = lead_begin || (tracking && slot_end && (position0 != 10'd0));

  clock_gate u_slot_step_gate (
    .clk       (clk),
    .enable    (slot_step_enable),
    .scan_en   (scan_en),
    .gated_clk (slot_step_clk)
  );

  always_ff @(posedge slot_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_number <= '0;
      slot_action <= '0;
    end else if (lead_begin) begin
      slot_number <= 6'h3F;
      slot_action <= '0;
    end else begin
      slot_number <= next_slot;
      slot_action <= next_action;
    end
  end

  // An extract slot is written only if the stream stayed locked for the whole slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_clean <= 1'b0;
    end else if (lead_begin || (tracking && slot_end)) begin
      slot_clean <= 1'b1;
    end else if (!active) begin
      slot_clean <= 1'b0;
    end
  end

  // INSERT READ AHEAD
  logic        read_due;
  logic        read_wait;
  logic [31:0] next_word;
  logic [31:0] insert_shift;
  logic        inserting;
  logic        insert_bit;
  logic [3:0]  slot_crc;
  logic [3:0]  slot_crc_base;
  logic        ins_address_clk;
  logic        next_word_enable;
  logic        next_word_clk;

  assign read_due = tracking && (slot_bit == 6'd1) && (next_slot < effective_count)
                    && (next_action == ACTION_INSERT) && active;

  clock_gate u_ins_address_gate (
    .clk       (clk),
    .enable    (read_due),
    .scan_en   (scan_en),
    .gated_clk (ins_address_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ins_read <= 1'b0;
    end else begin
      ins_read <= read_due;
    end
  end

  always_ff @(posedge ins_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      ins_address <= '0;
    end else begin
      ins_address <= {frame_index, next_slot[4:0]};
    end
  end

  // ins_word is valid from the third edge after the read cycle, so it is taken at slot bit 5.
  assign next_word_enable = read_wait && (slot_bit == 6'd5);

  clock_gate u_next_word_gate (
    .clk       (clk),
    .enable    (next_word_enable),
    .scan_en   (scan_en),
    .gated_clk (next_word_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
    end else if (read_due) begin
      read_wait <= 1'b1;
    end else if (next_word_enable) begin
      read_wait <= 1'b0;
    end
  end

  always_ff @(posedge next_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
    end else begin
      next_word <= ins_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_shift <= '0;
    end else if (tracking && slot_end) begin
      insert_shift <= next_word;
    end else if (in_slot && data_phase) begin
      insert_shift <= {insert_shift[30:0], 1'b0};
    end
  end

  assign inserting = in_slot && (slot_action == ACTION_INSERT) && active;
  assign insert_bit = data_phase ? insert_shift[31] : slot_crc[3];

  // RESPONSE AND CONTROL FRAMES
  logic       in_frame;
  logic [7:0] frame_crc;
  logic [7:0] frame_crc_base;
  logic       responding;
  logic       response_bit;
  logic       frame_clk;

  assign in_frame = (position1 >= 10'd16) && (position1 <= 10'd79);
  assign frame_crc_base = (position1 == 10'd16) ? 8'h00 : frame_crc;

  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (in_frame),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  // OUTGOING DATA
  logic outgoing_data;
  logic outgoing_raw;

  always_comb begin
    outgoing_data = received_data;
    if (inserting) begin
      outgoing_data = insert_bit;
    end
    if (responding) begin
      outgoing_data = response_bit;
    end
  end

  assign outgoing_raw = outgoing_data ^ (scrambled & scrambler_out);

  // SLOT CRC
  // The check runs over data and CRC and expects zero; the generator shifts its own CRC out the same way.
  logic [3:0] slot_residue;
  logic       slot_crc_good;

  assign slot_crc_base = (slot_bit == 6'd0) ? 4'h0 : slot_crc;
  assign slot_residue = slot_crc_step(slot_crc_base, outgoing_data);
  assign slot_crc_good = (slot_residue == 4'h0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_crc <= '0;
    end else if (in_slot) begin
      slot_crc <= slot_residue;
    end
  end

  // EXTRACT
  logic [31:0] extract_shift;
  logic        extract_shift_enable;
  logic        extract_shift_clk;
  logic        extract_done;
  logic        ext_word_clk;

  assign extract_shift_enable = in_slot && data_phase && (slot_action == ACTION_EXTRACT);

  clock_gate u_extract_shift_gate (
    .clk       (clk),
    .enable    (extract_shift_enable),
    .scan_en   (scan_en),
    .gated_clk (extract_shift_clk)
  );

  always_ff @(posedge extract_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      extract_shift <= '0;
    end else begin
      extract_shift <= {extract_shift[30:0], received_data};
    end
  end

  assign extract_done = in_slot && slot_end && (slot_action == ACTION_EXTRACT) && slot_clean && active;

  clock_gate u_ext_word_gate (
    .clk       (clk),
    .enable    (extract_done),
    .scan_en   (scan_en),
    .gated_clk (ext_word_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_write <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      ext_write <= extract_done;
      crc_error <= extract_done && !slot_crc_good;
    end
  end

  always_ff @(posedge ext_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_address <= '0;
      ext_word <= '0;
    end else begin
      ext_address <= {frame_index, slot_number[4:0]};
      ext_word <= slot_crc_good ? (extract_shift << justify_shift) : 32'd0;
    end
  end

  // FRAME CRC
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_crc <= '0;
    end else begin
      frame_crc <= frame_crc_step(frame_crc_base, outgoing_data);
    end
  end

  if (UPSTREAM != 0) begin : gen_response
    // RESPONSE INSERT
    // The frame CRC is generated here, so response_frame[7:0] is not used. response_taken comes straight
    // from registers in the cycle the frame is taken, so a response loaded by the scheduler at that
    // same edge stays pending.
    logic        response_start;
    logic        response_active;
    logic [63:0] response_shift;
    logic        response_shift_enable;
    logic        response_shift_clk;
    logic        frame_data_phase;

    assign frame_data_phase = (position1 <= 10'd71);

    assign response_start = (position1 == 10'd16) && response_pending && active;
    assign response_taken = response_start;
    assign responding = response_start || (response_active && active);
    assign response_shift_enable = response_start || (response_active && active && (position1 != 10'd79));

    always_comb begin
      if (response_start) begin
        response_bit = response_frame[63];
      end else if (frame_data_phase) begin
        response_bit = response_shift[63];
      end else begin
        response_bit = frame_crc[7];
      end
    end

    clock_gate u_response_shift_gate (
      .clk       (clk),
      .enable    (response_shift_enable),
      .scan_en   (scan_en),
      .gated_clk (response_shift_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        response_active <= 1'b0;
      end else if (response_start) begin
        response_active <= 1'b1;
      end else if ((position1 == 10'd79) || !active) begin
        response_active <= 1'b0;
      end
    end

    always_ff @(posedge response_shift_clk or negedge rst_n) begin
      if (!rst_n) begin
        response_shift <= '0;
      end else if (response_start) begin
        response_shift <= {response_frame[62:0], 1'b0};
      end else begin
        response_shift <= {response_shift[62:0], 1'b0};
      end
    end

    assign control_valid = 1'b0;
    assign control_frame = '0;
    assign control_crc_ok = 1'b0;
  end else begin : gen_control
    // CONTROL FRAME
    // control_frame holds from the cycle after bit 79 until bit 16 of the next superframe.
    logic [7:0] control_residue;

    assign responding = 1'b0;
    assign response_bit = 1'b0;
    assign response_taken = 1'b0;
    assign control_residue = frame_crc_step(frame_crc_base, received_data);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        control_valid <= 1'b0;
        control_crc_ok <= 1'b0;
      end else begin
        control_valid <= (position1 == 10'd79) && active;
        if (position1 == 10'd79) begin
          control_crc_ok <= (control_residue == 8'h00);
        end
      end
    end

    always_ff @(posedge frame_clk or negedge rst_n) begin
      if (!rst_n) begin
        control_frame <= '0;
      end else begin
        control_frame <= {control_frame[62:0], received_data};
      end
    end
  end

  // STAGES 2 AND 3, TRANSMIT
  logic stage2_bit;
  logic stage3_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_bit <= 1'b0;
      stage3_bit <= 1'b0;
      tx <= 1'b0;
      tx_en <= 1'b0;
    end else begin
      stage2_bit <= outgoing_raw;
      stage3_bit <= stage2_bit;
      tx <= transmit_enable && stage3_bit;
      tx_en <= transmit_enable;
    end
  end

endmodule
