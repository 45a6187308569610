// Core of the Kenora-ABN audio bus node, below the pad ring.
module kenora_core #(
  parameter int MAC_COLUMNS = 2
) (
  input  logic       core_clk_in,
  input  logic       a_clk_in,
  input  logic       rst_n_in,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       bist_en,
  input  logic       a_rx,
  input  logic       b_rx,
  input  logic [7:0] pdm_data,
  input  logic [1:0] tdm_din,
  output logic       a_tx,
  output logic       a_tx_en,
  output logic       b_tx,
  output logic       b_tx_en,
  output logic       b_clk,
  output logic [3:0] pdm_clk,
  output logic       tdm_bclk_out,
  output logic       tdm_fsync,
  output logic [1:0] tdm_dout,
  output logic       bist_done,
  output logic       bist_fail,
  output logic       line_lock
);

  // CLOCKS AND RESETS
  logic core_clk;
  logic line_clk;
  logic mic_clk;
  logic tdm_bclk;
  logic mic_clk_divided;
  logic tdm_bclk_divided;
  logic core_por_n;
  logic core_rst_n;
  logic line_por_n;
  logic line_rst_n;
  logic lock_rst_n;
  logic core_in_reset_line;
  logic core_reset_toggle;
  logic bist_en_core;
  logic bist_en_line;

  clock_reset u_clock_reset (
    .core_clk_in        (core_clk_in),
    .a_clk_in           (a_clk_in),
    .rst_n_in           (rst_n_in),
    .test_mode          (test_mode),
    .bist_en            (bist_en),
    .mic_clk_divided    (mic_clk_divided),
    .tdm_bclk_divided   (tdm_bclk_divided),
    .core_reset_toggle  (core_reset_toggle),
    .core_clk           (core_clk),
    .line_clk           (line_clk),
    .mic_clk            (mic_clk),
    .tdm_bclk           (tdm_bclk),
    .core_por_n         (core_por_n),
    .core_rst_n         (core_rst_n),
    .line_por_n         (line_por_n),
    .line_rst_n         (line_rst_n),
    .lock_rst_n         (lock_rst_n),
    .core_in_reset_line (core_in_reset_line),
    .bist_en_core       (bist_en_core),
    .bist_en_line       (bist_en_line)
  );

  assign b_clk = line_clk;
  assign pdm_clk = {4{mic_clk}};
  assign tdm_bclk_out = tdm_bclk;

  // LOCK AND DIVIDERS
  logic       a_rx_bit;
  logic       b_rx_bit;
  logic [9:0] a_bit_count;
  logic [9:0] b_bit_count;
  logic       a_locked;
  logic       b_locked;
  logic       line_lock_functional;

  superframe_lock #(
    .SYNC_WORD (16'hE4B1)
  ) u_lock_a (
    .clk       (line_clk),
    .rst_n     (line_rst_n),
    .lock_rst_n(lock_rst_n),
    .rx_bit    (a_rx_bit),
    .bit_count (a_bit_count),
    .locked    (a_locked)
  );

  superframe_lock #(
    .SYNC_WORD (16'h1B4E)
  ) u_lock_b (
    .clk       (line_clk),
    .rst_n     (line_rst_n),
    .lock_rst_n(lock_rst_n),
    .rx_bit    (b_rx_bit),
    .bit_count (b_bit_count),
    .locked    (b_locked)
  );

  assign line_lock_functional = a_locked;

  logic [9:0] divider_count;

  clock_divider u_divider (
    .clk             (line_clk),
    .rst_n           (line_rst_n),
    .bit_count       (a_bit_count),
    .mic_clk_divided (mic_clk_divided),
    .tdm_bclk_divided(tdm_bclk_divided),
    .divider_count   (divider_count)
  );

  // FRAMERS
  logic        b_enable;
  logic [5:0]  dn_slot_count;
  logic [2:0]  dn_width_code;
  logic [63:0] dn_actions;
  logic [5:0]  up_slot_count;
  logic [2:0]  up_width_code;
  logic [63:0] up_actions;
  logic        b_enable_transmit;
  logic [2:0]  b_enable_stages;
  logic        dn_frame_start;
  logic        dn_frame_end;
  logic        up_frame_start;
  logic        unused_frame_end_b;
  logic [2:0]  dn_index;
  logic [2:0]  up_index;
  logic        dn_ext_write;
  logic [7:0]  dn_ext_address;
  logic [31:0] dn_ext_word;
  logic        dn_ins_read;
  logic [7:0]  dn_ins_address;
  logic [31:0] dn_ins_word;
  logic        up_ext_write;
  logic [7:0]  up_ext_address;
  logic [31:0] up_ext_word;
  logic        up_ins_read;
  logic [7:0]  up_ins_address;
  logic [31:0] up_ins_word;
  logic        control_valid;
  logic [63:0] control_frame;
  logic        control_crc_ok;
  logic        response_pending;
  logic [63:0] response_frame;
  logic        response_taken;
  logic        dn_crc_error;
  logic        up_crc_error;
  logic        unused_control_valid_b;
  logic [63:0] unused_control_frame_b;
  logic        unused_control_crc_ok_b;
  logic        unused_response_taken_a;
  logic        a_tx_functional;
  logic        a_tx_en_functional;
  logic        b_tx_functional;
  logic        b_tx_en_functional;

  // b_enable changes as bit 0 of a downstream superframe enters stage 0, and is delayed here through the three
  // framer stages, so that b_tx_en and a_tx_en change as that bit is launched.
  always_ff @(posedge line_clk or negedge line_por_n) begin
    if (!line_por_n) begin
      b_enable_stages <= '0;
    end else begin
      b_enable_stages <= {b_enable_stages[1:0], b_enable};
    end
  end

  assign b_enable_transmit = b_enable_stages[2];

  line_framer #(
    .UPSTREAM  (0),
    .SYNC_WORD (16'hE4B1)
  ) u_framer_a (
    .clk             (line_clk),
    .rst_n           (line_rst_n),
    .scan_en         (scan_en),
    .rx              (a_rx),
    .rx_bit          (a_rx_bit),
    .own_bit_count   (a_bit_count),
    .own_locked      (a_locked),
    .a_bit_count     (a_bit_count),
    .a_locked        (a_locked),
    .originate       (1'b0),
    .transmit_enable (b_enable_transmit),
    .slot_count      (dn_slot_count),
    .width_code      (dn_width_code),
    .actions         (dn_actions),
    .frame_start     (dn_frame_start),
    .frame_end       (dn_frame_end),
    .frame_index     (dn_index),
    .ext_write       (dn_ext_write),
    .ext_address     (dn_ext_address),
    .ext_word        (dn_ext_word),
    .ins_read        (dn_ins_read),
    .ins_address     (dn_ins_address),
    .ins_word        (dn_ins_word),
    .control_valid   (control_valid),
    .control_frame   (control_frame),
    .control_crc_ok  (control_crc_ok),
    .response_pending(1'b0),
    .response_frame  (64'd0),
    .response_taken  (unused_response_taken_a),
    .crc_error       (dn_crc_error),
    .tx              (b_tx_functional),
    .tx_en           (b_tx_en_functional)
  );

  line_framer #(
    .UPSTREAM  (1),
    .SYNC_WORD (16'h1B4E)
  ) u_framer_b (
    .clk             (line_clk),
    .rst_n           (line_rst_n),
    .scan_en         (scan_en),
    .rx              (b_rx),
    .rx_bit          (b_rx_bit),
    .own_bit_count   (b_bit_count),
    .own_locked      (b_locked),
    .a_bit_count     (a_bit_count),
    .a_locked        (a_locked),
    .originate       (~b_enable),
    .transmit_enable (b_enable_transmit | a_locked),
    .slot_count      (up_slot_count),
    .width_code      (up_width_code),
    .actions         (up_actions),
    .frame_start     (up_frame_start),
    .frame_end       (unused_frame_end_b),
    .frame_index     (up_index),
    .ext_write       (up_ext_write),
    .ext_address     (up_ext_address),
    .ext_word        (up_ext_word),
    .ins_read        (up_ins_read),
    .ins_address     (up_ins_address),
    .ins_word        (up_ins_word),
    .control_valid   (unused_control_valid_b),
    .control_frame   (unused_control_frame_b),
    .control_crc_ok  (unused_control_crc_ok_b),
    .response_pending(response_pending),
    .response_frame  (response_frame),
    .response_taken  (response_taken),
    .crc_error       (up_crc_error),
    .tx              (a_tx_functional),
    .tx_en           (a_tx_en_functional)
  );

  // SCHEDULER
  logic        table_request;
  logic [12:0] table_entry;
  logic        table_acknowledge;
  logic        core_running;
  logic        core_running_line;
  logic        bist_done_core;
  logic        bist_fail_core;
  logic        bist_fail_core_line;
  logic        bist_done_line;
  logic        bist_fail_line;
  logic [15:0] mac_cycles;
  logic        mac_cycles_toggle;
  logic        mac_cycles_toggle_line;

  synchronizer u_mac_cycles_sync (
    .clk   (line_clk),
    .rst_n (line_rst_n),
    .d     (mac_cycles_toggle),
    .q     (mac_cycles_toggle_line)
  );

  synchronizer u_core_running_sync (
    .clk   (line_clk),
    .rst_n (line_rst_n),
    .d     (core_running),
    .q     (core_running_line)
  );

  synchronizer u_bist_fail_sync (
    .clk   (line_clk),
    .rst_n (line_rst_n),
    .d     (bist_fail_core),
    .q     (bist_fail_core_line)
  );

  slot_scheduler u_scheduler (
    .clk               (line_clk),
    .rst_n             (line_rst_n),
    .por_n             (line_por_n),
    .scan_en           (scan_en),
    .control_valid     (control_valid),
    .control_frame     (control_frame),
    .control_crc_ok    (control_crc_ok),
    .dn_frame_start    (dn_frame_start),
    .dn_frame_end      (dn_frame_end),
    .up_frame_start    (up_frame_start),
    .dn_crc_error      (dn_crc_error),
    .up_crc_error      (up_crc_error),
    .status            ({bist_fail_line | bist_fail_core_line, bist_done_line, core_running_line, b_locked, a_locked}),
    .mac_cycles        (mac_cycles),
    .mac_cycles_toggle (mac_cycles_toggle_line),
    .b_enable          (b_enable),
    .dn_slot_count     (dn_slot_count),
    .dn_width_code     (dn_width_code),
    .dn_actions        (dn_actions),
    .up_slot_count     (up_slot_count),
    .up_width_code     (up_width_code),
    .up_actions        (up_actions),
    .response_pending  (response_pending),
    .response_frame    (response_frame),
    .response_taken    (response_taken),
    .table_request     (table_request),
    .table_entry       (table_entry),
    .table_acknowledge (table_acknowledge),
    .core_reset_toggle (core_reset_toggle)
  );

  // SLOT BUFFERS, LINE PORT
  logic [2:0]  a_index_gray;
  logic [2:0]  write_index_gray;
  logic        dn_a_enable;
  logic        dn_a_write;
  logic        dn_a_read;
  logic [7:0]  dn_a_address;
  logic [31:0] dn_a_data_in;
  logic [31:0] dn_a_data_out;
  logic        up_a_enable;
  logic        up_a_write;
  logic        up_a_read;
  logic [7:0]  up_a_address;
  logic [31:0] up_a_data_in;
  logic [31:0] up_a_data_out;
  logic        port_a_hold;  // from the memory BIST section

  slot_line_port u_line_port (
    .clk              (line_clk),
    .rst_n            (line_rst_n),
    .por_n            (line_por_n),
    .scan_en          (scan_en),
    .dn_frame_start   (dn_frame_start),
    .up_frame_start   (up_frame_start),
    .dn_index         (dn_index),
    .up_index         (up_index),
    .dn_ext_write     (dn_ext_write),
    .dn_ext_address   (dn_ext_address),
    .dn_ext_word      (dn_ext_word),
    .dn_ins_read      (dn_ins_read),
    .dn_ins_address   (dn_ins_address),
    .dn_ins_word      (dn_ins_word),
    .up_ext_write     (up_ext_write),
    .up_ext_address   (up_ext_address),
    .up_ext_word      (up_ext_word),
    .up_ins_read      (up_ins_read),
    .up_ins_address   (up_ins_address),
    .up_ins_word      (up_ins_word),
    .a_index_gray     (a_index_gray),
    .write_index_gray (write_index_gray),
    .core_in_reset    (core_in_reset_line),
    .bist_hold        (port_a_hold),
    .dn_enable        (dn_a_enable),
    .dn_write         (dn_a_write),
    .dn_read          (dn_a_read),
    .dn_address       (dn_a_address),
    .dn_data_in       (dn_a_data_in),
    .dn_data_out      (dn_a_data_out),
    .up_enable        (up_a_enable),
    .up_write         (up_a_write),
    .up_read          (up_a_read),
    .up_address       (up_a_address),
    .up_data_in       (up_a_data_in),
    .up_data_out      (up_a_data_out)
  );

  // SLOT BUFFERS, CORE ENGINE
  logic        dn_b_enable;
  logic        dn_b_write;
  logic        dn_b_read;
  logic [7:0]  dn_b_address;
  logic [31:0] dn_b_data_in;
  logic [31:0] dn_b_data_out;
  logic        up_b_enable;
  logic        up_b_write;
  logic        up_b_read;
  logic [7:0]  up_b_address;
  logic [31:0] up_b_data_in;
  logic [31:0] up_b_data_out;
  logic        sample_valid;
  logic [3:0]  sample_microphone;
  logic [23:0] sample_value;
  logic        tdm_rx_empty;
  logic        tdm_rx_read;
  logic [35:0] tdm_rx_data;
  logic        tdm_tx_full;
  logic        tdm_tx_write;
  logic [32:0] tdm_tx_data;

  slot_core_engine u_core_engine (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .por_n             (core_por_n),
    .scan_en           (scan_en),
    .bist_active       (bist_en_core),
    .a_index_gray      (a_index_gray),
    .write_index_gray  (write_index_gray),
    .table_request     (table_request),
    .table_entry       (table_entry),
    .table_acknowledge (table_acknowledge),
    .sample_valid      (sample_valid),
    .sample_microphone (sample_microphone),
    .sample_value      (sample_value),
    .tdm_rx_empty      (tdm_rx_empty),
    .tdm_rx_read       (tdm_rx_read),
    .tdm_rx_data       (tdm_rx_data),
    .tdm_tx_full       (tdm_tx_full),
    .tdm_tx_write      (tdm_tx_write),
    .tdm_tx_data       (tdm_tx_data),
    .dn_enable         (dn_b_enable),
    .dn_write          (dn_b_write),
    .dn_read           (dn_b_read),
    .dn_address        (dn_b_address),
    .dn_data_in        (dn_b_data_in),
    .dn_data_out       (dn_b_data_out),
    .up_enable         (up_b_enable),
    .up_write          (up_b_write),
    .up_read           (up_b_read),
    .up_address        (up_b_address),
    .up_data_in        (up_b_data_in),
    .up_data_out       (up_b_data_out)
  );

  // MEMORY BIST
  // Each macro port has its own BIST stage in its wrapper, which registers the commands and compares the
  // read there, and returns one mismatch flag to its controller: the core controller has the two slot
  // buffers' B ports and the columns' three macros each, the line controller the slot buffers' A ports.
  localparam int CORE_BIST_PORTS = MAC_COLUMNS * 3 + 2;

  logic                       core_bist_start;
  logic                       core_bist_active;
  logic                       core_bist_men;
  logic                       core_bist_wen;
  logic                       core_bist_ren;
  logic [7:0]                 core_bist_address;
  logic                       core_bist_value;
  logic [CORE_BIST_PORTS-1:0] core_bist_mismatch;
  logic                       line_bist_start;
  logic                       line_bist_active;
  logic                       line_bist_men;
  logic                       line_bist_wen;
  logic                       line_bist_ren;
  logic [7:0]                 line_bist_address;
  logic                       line_bist_value;
  logic [1:0]                 line_bist_mismatch;
  logic                       bist_done_core_line;
  logic                       port_a_idle;
  logic                       port_a_idle_core;

  // The line port's last functional access is performed on the edge after bist_en_line rises, however late
  // that edge comes, so the core side starts only once this flag, set on that edge, has crossed to core_clk.
  // The flag also stretches the hold by one edge. The core sees a low pulse of bist_en_line a line edge later
  // through it, and without the stretch the line port would release port A while the core run still stops.
  always_ff @(posedge line_clk or negedge line_por_n) begin
    if (!line_por_n) begin
      port_a_idle <= 1'b0;
    end else begin
      port_a_idle <= bist_en_line;
    end
  end

  assign port_a_hold = bist_en_line | port_a_idle;

  synchronizer u_bist_hold_sync (
    .clk   (core_clk),
    .rst_n (core_por_n),
    .d     (port_a_idle),
    .q     (port_a_idle_core)
  );

  assign core_bist_start = bist_en_core & port_a_idle_core;

  mbist_controller #(
    .PORTS (CORE_BIST_PORTS)
  ) u_mbist_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (core_bist_start),
    .active      (core_bist_active),
    .bist_men    (core_bist_men),
    .bist_wen    (core_bist_wen),
    .bist_ren    (core_bist_ren),
    .bist_address(core_bist_address),
    .bist_value  (core_bist_value),
    .mismatch    (core_bist_mismatch),
    .done        (bist_done_core),
    .fail        (bist_fail_core)
  );

  synchronizer u_bist_done_sync (
    .clk   (line_clk),
    .rst_n (line_rst_n),
    .d     (bist_done_core),
    .q     (bist_done_core_line)
  );

  assign line_bist_start = bist_en_line & bist_done_core_line;

  mbist_controller #(
    .PORTS (2)
  ) u_mbist_line (
    .clk         (line_clk),
    .rst_n       (line_rst_n),
    .scan_en     (scan_en),
    .start       (line_bist_start),
    .active      (line_bist_active),
    .bist_men    (line_bist_men),
    .bist_wen    (line_bist_wen),
    .bist_ren    (line_bist_ren),
    .bist_address(line_bist_address),
    .bist_value  (line_bist_value),
    .mismatch    (line_bist_mismatch),
    .done        (bist_done_line),
    .fail        (bist_fail_line)
  );

  sram_2p_256x32 u_slot_dn (
    .scan_en          (scan_en),
    .a_clk            (line_clk),
    .a_rst_n          (line_rst_n),
    .a_enable         (dn_a_enable),
    .a_write          (dn_a_write),
    .a_read           (dn_a_read),
    .a_address        (dn_a_address),
    .a_data_in        (dn_a_data_in),
    .a_data_out       (dn_a_data_out),
    .a_bist_active    (line_bist_active),
    .a_bist_start     (line_bist_start),
    .a_bist_men       (line_bist_men),
    .a_bist_wen       (line_bist_wen),
    .a_bist_ren       (line_bist_ren),
    .a_bist_address   (line_bist_address),
    .a_bist_value     (line_bist_value),
    .a_bist_mismatch  (line_bist_mismatch[0]),
    .b_clk            (core_clk),
    .b_rst_n          (core_rst_n),
    .b_enable         (dn_b_enable),
    .b_write          (dn_b_write),
    .b_read           (dn_b_read),
    .b_address        (dn_b_address),
    .b_data_in        (dn_b_data_in),
    .b_data_out       (dn_b_data_out),
    .b_bist_active    (core_bist_active),
    .b_bist_start     (core_bist_start),
    .b_bist_men       (core_bist_men),
    .b_bist_wen       (core_bist_wen),
    .b_bist_ren       (core_bist_ren),
    .b_bist_address   (core_bist_address),
    .b_bist_value     (core_bist_value),
    .b_bist_mismatch  (core_bist_mismatch[0])
  );

  sram_2p_256x32 u_slot_up (
    .scan_en          (scan_en),
    .a_clk            (line_clk),
    .a_rst_n          (line_rst_n),
    .a_enable         (up_a_enable),
    .a_write          (up_a_write),
    .a_read           (up_a_read),
    .a_address        (up_a_address),
    .a_data_in        (up_a_data_in),
    .a_data_out       (up_a_data_out),
    .a_bist_active    (line_bist_active),
    .a_bist_start     (line_bist_start),
    .a_bist_men       (line_bist_men),
    .a_bist_wen       (line_bist_wen),
    .a_bist_ren       (line_bist_ren),
    .a_bist_address   (line_bist_address),
    .a_bist_value     (line_bist_value),
    .a_bist_mismatch  (line_bist_mismatch[1]),
    .b_clk            (core_clk),
    .b_rst_n          (core_rst_n),
    .b_enable         (up_b_enable),
    .b_write          (up_b_write),
    .b_read           (up_b_read),
    .b_address        (up_b_address),
    .b_data_in        (up_b_data_in),
    .b_data_out       (up_b_data_out),
    .b_bist_active    (core_bist_active),
    .b_bist_start     (core_bist_start),
    .b_bist_men       (core_bist_men),
    .b_bist_wen       (core_bist_wen),
    .b_bist_ren       (core_bist_ren),
    .b_bist_address   (core_bist_address),
    .b_bist_value     (core_bist_value),
    .b_bist_mismatch  (core_bist_mismatch[1])
  );

  // MICROPHONE PATH
  logic [15:0] pdm_bits;
  logic        pdm_bits_valid;
  logic        cic_write;
  logic [22:0] cic_write_data;
  logic        cic_full;
  logic        cic_empty;
  logic        cic_read;
  logic [22:0] cic_read_data;

  pdm_capture u_pdm_capture (
    .mic_clk        (mic_clk),
    .line_clk       (line_clk),
    .rst_n          (line_rst_n),
    .pdm_data       (pdm_data),
    .divider_count  (divider_count),
    .pdm_bits       (pdm_bits),
    .pdm_bits_valid (pdm_bits_valid)
  );

  cic_decimator u_cic (
    .clk            (line_clk),
    .rst_n          (line_rst_n),
    .scan_en        (scan_en),
    .divider_count  (divider_count),
    .pdm_bits       (pdm_bits),
    .pdm_bits_valid (pdm_bits_valid),
    .fifo_full      (cic_full),
    .fifo_write     (cic_write),
    .fifo_data      (cic_write_data)
  );

  cic_fifo u_cic_fifo (
    .scan_en     (scan_en),
    .write_clk   (line_clk),
    .write_por_n (line_por_n),
    .write_rst_n (line_rst_n),
    .write       (cic_write),
    .write_data  (cic_write_data),
    .full        (cic_full),
    .read_clk    (core_clk),
    .read_por_n  (core_por_n),
    .read_rst_n  (core_rst_n),
    .read        (cic_read),
    .read_data   (cic_read_data),
    .empty       (cic_empty)
  );

  // DECIMATION COLUMNS
  // One command slice a column each cycle: tap control, the three macro accesses and a write word. Each column
  // returns its last pass result.
  localparam int COMMAND_BITS = 64;
  localparam int RESULT_BITS = 24;

  logic [MAC_COLUMNS*COMMAND_BITS-1:0]      column_command;
  logic [MAC_COLUMNS*RESULT_BITS-1:0]       column_result;
  logic [MAC_COLUMNS-1:0]                   column_busy;

  decimation_sequencer #(
    .MAC_COLUMNS  (MAC_COLUMNS),
    .COMMAND_BITS (COMMAND_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bist_active       (bist_en_core),
    .cic_empty         (cic_empty),
    .cic_read          (cic_read),
    .cic_data          (cic_read_data),
    .column_command    (column_command),
    .column_result     (column_result),
    .column_busy       (column_busy),
    .sample_valid      (sample_valid),
    .sample_microphone (sample_microphone),
    .sample_value      (sample_value),
    .running           (core_running),
    .mac_cycles        (mac_cycles),
    .mac_cycles_toggle (mac_cycles_toggle)
  );

  for (genvar c = 0; c < MAC_COLUMNS; c++) begin : gen_column
    mac_column #(
      .COMMAND_BITS (COMMAND_BITS),
      .RESULT_BITS  (RESULT_BITS)
    ) u_column (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .command        (column_command[c*COMMAND_BITS +: COMMAND_BITS]),
      .result         (column_result[c*RESULT_BITS +: RESULT_BITS]),
      .busy           (column_busy[c]),
      .bist_active    (core_bist_active),
      .bist_start     (core_bist_start),
      .bist_men       (core_bist_men),
      .bist_wen       (core_bist_wen),
      .bist_ren       (core_bist_ren),
      .bist_address   (core_bist_address),
      .bist_value     (core_bist_value),
      .bist_mismatch  (core_bist_mismatch[2 + 3*c +: 3])
    );
  end

  // TDM
  logic        tdm_tx_empty;
  logic        tdm_tx_read;
  logic [32:0] tdm_tx_read_data;
  logic [4:0]  tdm_tx_level;
  logic        tdm_rx_full;
  logic        tdm_rx_write;
  logic [35:0] tdm_rx_write_data;
  logic        tdm_fsync_functional;
  logic [1:0]  tdm_dout_functional;
  logic        tdm_rst_n;

  reset_synchronizer u_tdm_reset (
    .clk       (tdm_bclk),
    .rst_n_in  (line_rst_n),
    .test_mode (test_mode),
    .rst_n     (tdm_rst_n)
  );

  tdm_fifo #(
    .WIDTH (33)
  ) u_tdm_tx_fifo (
    .scan_en     (scan_en),
    .write_clk   (core_clk),
    .write_por_n (core_por_n),
    .write_rst_n (core_rst_n),
    .write       (tdm_tx_write),
    .write_data  (tdm_tx_data),
    .full        (tdm_tx_full),
    .read_clk    (tdm_bclk),
    .read_por_n  (line_por_n),
    .read_rst_n  (tdm_rst_n),
    .read        (tdm_tx_read),
    .read_data   (tdm_tx_read_data),
    .empty       (tdm_tx_empty),
    .read_level  (tdm_tx_level)
  );

  tdm_fifo #(
    .WIDTH (36)
  ) u_tdm_rx_fifo (
    .scan_en     (scan_en),
    .write_clk   (tdm_bclk),
    .write_por_n (line_por_n),
    .write_rst_n (tdm_rst_n),
    .write       (tdm_rx_write),
    .write_data  (tdm_rx_write_data),
    .full        (tdm_rx_full),
    .read_clk    (core_clk),
    .read_por_n  (core_por_n),
    .read_rst_n  (core_rst_n),
    .read        (tdm_rx_read),
    .read_data   (tdm_rx_data),
    .empty       (tdm_rx_empty),
    .read_level  ()
  );

  tdm_port u_tdm (
    .clk           (tdm_bclk),
    .rst_n         (tdm_rst_n),
    .scan_en       (scan_en),
    .divider_count (divider_count),
    .tdm_din       (tdm_din),
    .tdm_dout      (tdm_dout_functional),
    .tdm_fsync     (tdm_fsync_functional),
    .tx_level      (tdm_tx_level),
    .tx_read       (tdm_tx_read),
    .tx_data       (tdm_tx_read_data),
    .rx_full       (tdm_rx_full),
    .rx_write      (tdm_rx_write),
    .rx_data       (tdm_rx_write_data)
  );

  // SCAN OUTPUTS
  // Each test mux takes its chain's last flop once the chains are stitched after placement; until then the
  // scan input is the functional value, so the mux is kept and only reconnected.
  logic [7:0] functional_outputs;
  logic [7:0] test_outputs;

  assign functional_outputs = {line_lock_functional, tdm_fsync_functional, tdm_dout_functional,
                               b_tx_en_functional, b_tx_functional, a_tx_en_functional, a_tx_functional};

  for (genvar i = 0; i < 8; i++) begin : gen_scan_out
    test_mux u_scan_out (
      .functional (functional_outputs[i]),
      .scan       (functional_outputs[i]),
      .test_mode  (test_mode),
      .out        (test_outputs[i])
    );
  end

  assign a_tx = test_outputs[0];
  assign a_tx_en = test_outputs[1];
  assign b_tx = test_outputs[2];
  assign b_tx_en = test_outputs[3];
  assign tdm_dout = test_outputs[5:4];
  assign tdm_fsync = test_outputs[6];
  assign line_lock = test_outputs[7];
  assign bist_done = bist_done_line;
  assign bist_fail = bist_fail_line | bist_fail_core_line;

endmodule
