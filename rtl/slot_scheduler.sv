// Control frame decoder, in-band registers, slot tables and response frame of the node.
module slot_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,
  input  logic        scan_en,
  input  logic        control_valid,
  input  logic [63:0] control_frame,
  input  logic        control_crc_ok,
  input  logic        dn_frame_start,
  input  logic        dn_frame_end,
  input  logic        up_frame_start,
  input  logic        dn_crc_error,
  input  logic        up_crc_error,
  input  logic [4:0]  status,
  input  logic [15:0] mac_cycles,
  input  logic        mac_cycles_toggle,
  output logic        b_enable,
  output logic [5:0]  dn_slot_count,
  output logic [2:0]  dn_width_code,
  output logic [63:0] dn_actions,
  output logic [5:0]  up_slot_count,
  output logic [2:0]  up_width_code,
  output logic [63:0] up_actions,
  output logic        response_pending,
  output logic [63:0] response_frame,
  input  logic        response_taken,
  output logic        table_request,
  output logic [12:0] table_entry,
  input  logic        table_acknowledge,
  output logic        core_reset_toggle
);

  localparam logic [3:0] COMMAND_NOP = 4'd0;
  localparam logic [3:0] COMMAND_DISCOVER = 4'd1;
  localparam logic [3:0] COMMAND_WRITE = 4'd2;
  localparam logic [3:0] COMMAND_READ = 4'd3;
  localparam logic [3:0] COMMAND_CORE_RESET = 4'd4;

  localparam logic [3:0] CODE_ACKNOWLEDGE = 4'd1;
  localparam logic [3:0] CODE_REFUSED = 4'd2;

  localparam logic [7:0] ADDRESS_NODE = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_DN_FORMAT = 8'h02;
  localparam logic [7:0] ADDRESS_UP_FORMAT = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_SLOT_ERRORS = 8'h05;
  localparam logic [7:0] ADDRESS_CONTROL_ERRORS = 8'h06;
  localparam logic [7:0] ADDRESS_MAC_CYCLES = 8'h07;

  // A response is made visible 7 cycles after control_valid, which is 8 cycles after bit 79 left stage 1
  // of framer A; framer B takes it at its stage-1 bit 16.
  localparam logic [2:0] RESPONSE_DELAY = 3'd5;

  // FRAME FIELDS
  logic [7:0]  target;
  logic [3:0]  command;
  logic [7:0]  register_address;
  logic [31:0] write_data;
  logic        frame_good;
  logic        broadcast;
  logic        own_address;

  // REGISTERS KEPT OVER DOMAIN RESETS
  logic [7:0]  node_address;
  logic        discovered;
  logic        b_enable_written;
  logic [5:0]  dn_count_written;
  logic [2:0]  dn_width_written;
  logic [5:0]  up_count_written;
  logic [2:0]  up_width_written;
  logic [1:0]  dn_action [32];
  logic [4:0]  dn_channel [32];
  logic [1:0]  up_action [32];
  logic [4:0]  up_channel [32];

  // COUNTERS
  logic [15:0] slot_errors;
  logic [15:0] control_errors;
  logic [15:0] mac_cycles_held;
  logic        mac_toggle_seen;

  assign target = control_frame[63:56];
  assign command = control_frame[55:52];
  assign register_address = control_frame[51:44];
  assign write_data = control_frame[43:12];
  assign frame_good = control_valid && control_crc_ok;
  assign broadcast = (target == 8'hFF);
  assign own_address = discovered && (target == node_address);

  // ADDRESS DECODE
  logic       is_dn_slot;
  logic       is_up_slot;
  logic [4:0] slot_index;
  logic       readable;
  logic       writable;

  assign is_dn_slot = (register_address[7:5] == 3'b010);
  assign is_up_slot = (register_address[7:5] == 3'b011);
  assign slot_index = register_address[4:0];
  assign readable = (register_address <= ADDRESS_MAC_CYCLES) || is_dn_slot || is_up_slot;
  assign writable = readable && (register_address != ADDRESS_NODE) && (register_address != ADDRESS_STATUS)
                    && (register_address != ADDRESS_MAC_CYCLES);

  // COMMAND DECODE
  logic take_discover;
  logic take_write;
  logic take_core_reset;
  logic respond;
  logic refuse;

  assign take_discover = frame_good && (command == COMMAND_DISCOVER) && !discovered && !broadcast;
  assign take_write = frame_good && (command == COMMAND_WRITE) && writable && (own_address || (broadcast && discovered));
  assign take_core_reset = frame_good && (command == COMMAND_CORE_RESET) && (own_address || (broadcast && discovered));
  assign respond = take_discover || (frame_good && own_address && (command != COMMAND_NOP));

  always_comb begin
    case (command)
      COMMAND_WRITE:      refuse = !writable;
      COMMAND_READ:       refuse = !readable;
      COMMAND_CORE_RESET: refuse = 1'b0;
      default:            refuse = 1'b1;
    endcase
  end

  // NODE AND CONTROL
  logic node_clk;
  logic dn_format_enable;
  logic dn_format_clk;
  logic up_format_enable;
  logic up_format_clk;

  assign dn_format_enable = take_write && (register_address == ADDRESS_DN_FORMAT);
  assign up_format_enable = take_write && (register_address == ADDRESS_UP_FORMAT);

  clock_gate u_node_gate (
    .clk       (clk),
    .enable    (take_discover),
    .scan_en   (scan_en),
    .gated_clk (node_clk)
  );

  clock_gate u_dn_format_gate (
    .clk       (clk),
    .enable    (dn_format_enable),
    .scan_en   (scan_en),
    .gated_clk (dn_format_clk)
  );

  clock_gate u_up_format_gate (
    .clk       (clk),
    .enable    (up_format_enable),
    .scan_en   (scan_en),
    .gated_clk (up_format_clk)
  );

  always_ff @(posedge node_clk or negedge por_n) begin
    if (!por_n) begin
      node_address <= '0;
      discovered <= 1'b0;
    end else begin
      node_address <= target;
      discovered <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      b_enable_written <= 1'b0;
    end else if (take_write && (register_address == ADDRESS_CONTROL)) begin
      b_enable_written <= write_data[0];
    end
  end

  always_ff @(posedge dn_format_clk or negedge por_n) begin
    if (!por_n) begin
      dn_count_written <= '0;
      dn_width_written <= '0;
    end else begin
      dn_count_written <= write_data[5:0];
      dn_width_written <= write_data[10:8];
    end
  end

  always_ff @(posedge up_format_clk or negedge por_n) begin
    if (!por_n) begin
      up_count_written <= '0;
      up_width_written <= '0;
    end else begin
      up_count_written <= write_data[5:0];
      up_width_written <= write_data[10:8];
    end
  end

  // SLOT TABLES
  // Both tables and the queued entry share one gate. Each entry keeps its own select, because its 7 flops are
  // too few for a gate of their own.
  logic table_enable;
  logic table_clk;

  assign table_enable = take_write && (is_dn_slot || is_up_slot);

  clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_enable),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk or negedge por_n) begin
    if (!por_n) begin
      for (int k = 0; k < 32; k++) begin
        dn_action[k] <= '0;
        dn_channel[k] <= '0;
        up_action[k] <= '0;
        up_channel[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 32; k++) begin
        if (is_dn_slot && (slot_index == 5'(k))) begin
          dn_action[k] <= write_data[1:0];
          dn_channel[k] <= write_data[12:8];
        end
        if (is_up_slot && (slot_index == 5'(k))) begin
          up_action[k] <= write_data[1:0];
          up_channel[k] <= write_data[12:8];
        end
      end
    end
  end

  // ACTIVE COPIES
  // The framers see a new format or table only from the next superframe start of their direction.
  logic dn_active_clk;
  logic up_active_clk;

  clock_gate u_dn_active_gate (
    .clk       (clk),
    .enable    (dn_frame_start),
    .scan_en   (scan_en),
    .gated_clk (dn_active_clk)
  );

  clock_gate u_up_active_gate (
    .clk       (clk),
    .enable    (up_frame_start),
    .scan_en   (scan_en),
    .gated_clk (up_active_clk)
  );

  always_ff @(posedge dn_active_clk or negedge por_n) begin
    if (!por_n) begin
      dn_slot_count <= '0;
      dn_width_code <= '0;
      dn_actions <= '0;
    end else begin
      dn_slot_count <= dn_count_written;
      dn_width_code <= dn_width_written;
      for (int k = 0; k < 32; k++) begin
        dn_actions[2*k +: 2] <= dn_action[k];
      end
    end
  end

  // b_enable is taken as the A count wraps, two cycles ahead of the downstream copies, because it selects
  // framer B's source at stage 0, which bit 0 enters on that edge.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      b_enable <= 1'b0;
    end else if (dn_frame_end) begin
      b_enable <= b_enable_written;
    end
  end

  always_ff @(posedge up_active_clk or negedge por_n) begin
    if (!por_n) begin
      up_slot_count <= '0;
      up_width_code <= '0;
      up_actions <= '0;
    end else begin
      up_slot_count <= up_count_written;
      up_width_code <= up_width_written;
      for (int k = 0; k < 32; k++) begin
        up_actions[2*k +: 2] <= up_action[k];
      end
    end
  end

  // ERROR COUNTERS
  // A clearing write wins over an error counted in the same cycle.
  logic [1:0]  slot_error_step;
  logic [16:0] slot_errors_sum;
  logic        control_errors_clear;
  logic        control_errors_enable;
  logic        control_errors_clk;

  assign slot_error_step = {1'b0, dn_crc_error} + {1'b0, up_crc_error};
  assign slot_errors_sum = {1'b0, slot_errors} + {15'd0, slot_error_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_errors <= '0;
    end else if (take_write && (register_address == ADDRESS_SLOT_ERRORS)) begin
      slot_errors <= '0;
    end else if (slot_errors_sum[16]) begin
      slot_errors <= 16'hFFFF;
    end else begin
      slot_errors <= slot_errors_sum[15:0];
    end
  end

  assign control_errors_clear = take_write && (register_address == ADDRESS_CONTROL_ERRORS);
  assign control_errors_enable = control_errors_clear
                                 || (control_valid && !control_crc_ok && (control_errors != 16'hFFFF));

  clock_gate u_control_errors_gate (
    .clk       (clk),
    .enable    (control_errors_enable),
    .scan_en   (scan_en),
    .gated_clk (control_errors_clk)
  );

  always_ff @(posedge control_errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_errors <= '0;
    end else if (control_errors_clear) begin
      control_errors <= '0;
    end else begin
      control_errors <= control_errors + 16'd1;
    end
  end

  // MAC CYCLES
  logic mac_cycles_enable;
  logic mac_cycles_clk;

  assign mac_cycles_enable = (mac_cycles_toggle != mac_toggle_seen);

  clock_gate u_mac_cycles_gate (
    .clk       (clk),
    .enable    (mac_cycles_enable),
    .scan_en   (scan_en),
    .gated_clk (mac_cycles_clk)
  );

  always_ff @(posedge mac_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_toggle_seen <= 1'b0;
      mac_cycles_held <= '0;
    end else begin
      mac_toggle_seen <= mac_cycles_toggle;
      mac_cycles_held <= mac_cycles;
    end
  end

  // CORE RESET
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      core_reset_toggle <= 1'b0;
    end else if (take_core_reset) begin
      core_reset_toggle <= ~core_reset_toggle;
    end
  end

  // REGISTER READ
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (register_address)
      ADDRESS_NODE:           read_value[8:0] = {discovered, node_address};
      ADDRESS_CONTROL:        read_value[0] = b_enable_written;
      ADDRESS_DN_FORMAT:      read_value[10:0] = {dn_width_written, 2'b00, dn_count_written};
      ADDRESS_UP_FORMAT:      read_value[10:0] = {up_width_written, 2'b00, up_count_written};
      ADDRESS_STATUS:         read_value[4:0] = status;
      ADDRESS_SLOT_ERRORS:    read_value[15:0] = slot_errors;
      ADDRESS_CONTROL_ERRORS: read_value[15:0] = control_errors;
      ADDRESS_MAC_CYCLES:     read_value[15:0] = mac_cycles_held;
      default: begin
        if (is_dn_slot) begin
          read_value[12:0] = {dn_channel[slot_index], 6'd0, dn_action[slot_index]};
        end else if (is_up_slot) begin
          read_value[12:0] = {up_channel[slot_index], 6'd0, up_action[slot_index]};
        end
      end
    endcase
  end

  // RESPONSE
  // The frame CRC is left zero here and generated by framer B as it sends the frame.
  logic [63:0] response_next;
  logic [63:0] response_staged;
  logic        response_waiting;
  logic [2:0]  response_delay;
  logic [3:0]  response_code;
  logic [7:0]  response_node;
  logic [31:0] response_data;

  assign response_code = refuse && !take_discover ? CODE_REFUSED : CODE_ACKNOWLEDGE;
  assign response_node = take_discover ? target : node_address;
  assign response_data = ((command == COMMAND_READ) && readable) ? read_value : 32'd0;
  assign response_next = {response_node, response_code, register_address, response_data, command, 8'h00};

  logic response_staged_clk;
  logic response_frame_enable;
  logic response_frame_clk;

  assign response_frame_enable = response_waiting && (response_delay == 3'd0);

  clock_gate u_response_staged_gate (
    .clk       (clk),
    .enable    (respond),
    .scan_en   (scan_en),
    .gated_clk (response_staged_clk)
  );

  clock_gate u_response_frame_gate (
    .clk       (clk),
    .enable    (response_frame_enable),
    .scan_en   (scan_en),
    .gated_clk (response_frame_clk)
  );

  always_ff @(posedge response_staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_staged <= '0;
    end else begin
      response_staged <= response_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_waiting <= 1'b0;
      response_delay <= '0;
      response_pending <= 1'b0;
    end else begin
      if (respond) begin
        response_waiting <= 1'b1;
        response_delay <= RESPONSE_DELAY;
      end else if (response_waiting && (response_delay != 3'd0)) begin
        response_delay <= response_delay - 3'd1;
      end else if (response_waiting) begin
        response_waiting <= 1'b0;
      end

      // A staged response replaces one that is still pending.
      if (response_frame_enable) begin
        response_pending <= 1'b1;
      end else if (response_taken) begin
        response_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge response_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_frame <= '0;
    end else begin
      response_frame <= response_staged;
    end
  end

  // TABLE HANDSHAKE
  // Each slot table write is handed to the core copy with a four-phase request and acknowledge.
  logic        acknowledge_sync;
  logic        table_queued;
  logic [12:0] queued_entry;
  logic        handshake_wait_low;
  logic        table_entry_enable;
  logic        table_entry_clk;

  synchronizer u_acknowledge_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     (table_acknowledge),
    .q     (acknowledge_sync)
  );

  assign table_entry_enable = table_queued && !table_request && !handshake_wait_low;

  clock_gate u_table_entry_gate (
    .clk       (clk),
    .enable    (table_entry_enable),
    .scan_en   (scan_en),
    .gated_clk (table_entry_clk)
  );

  always_ff @(posedge table_clk or negedge por_n) begin
    if (!por_n) begin
      queued_entry <= '0;
    end else begin
      queued_entry <= {is_up_slot, slot_index, write_data[1:0], write_data[12:8]};
    end
  end

  always_ff @(posedge table_entry_clk or negedge por_n) begin
    if (!por_n) begin
      table_entry <= '0;
    end else begin
      table_entry <= queued_entry;
    end
  end

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      table_queued <= 1'b0;
      table_request <= 1'b0;
      handshake_wait_low <= 1'b0;
    end else begin
      if (table_enable) begin
        table_queued <= 1'b1;
      end else if (table_entry_enable) begin
        table_queued <= 1'b0;
      end

      if (table_entry_enable) begin
        table_request <= 1'b1;
      end else if (table_request && acknowledge_sync) begin
        table_request <= 1'b0;
        handshake_wait_low <= 1'b1;
      end else if (handshake_wait_low && !acknowledge_sync) begin
        handshake_wait_low <= 1'b0;
      end
    end
  end

endmodule
