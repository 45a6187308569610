`timescale 1ns/1ps

module kenora_tb;

  // LINE FORMAT
  localparam logic [15:0] SYNC_DOWN = 16'hE4B1;
  localparam logic [15:0] SYNC_UP = 16'h1B4E;
  localparam int SLOT_START = 80;

  // COMMANDS, RESPONSES AND REGISTERS
  localparam int CMD_NOP = 0;
  localparam int CMD_DISCOVER = 1;
  localparam int CMD_WRITE = 2;
  localparam int CMD_READ = 3;
  localparam int CMD_CORE_RESET = 4;
  localparam int RESP_ACK = 1;
  localparam int RESP_REFUSED = 2;
  localparam logic [7:0] BROADCAST = 8'hFF;
  localparam logic [7:0] REG_NODE = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_DN_FORMAT = 8'h02;
  localparam logic [7:0] REG_UP_FORMAT = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_SLOT_ERRORS = 8'h05;
  localparam logic [7:0] REG_CONTROL_ERRORS = 8'h06;
  localparam logic [7:0] REG_MAC_CYCLES = 8'h07;
  localparam logic [7:0] REG_DN_SLOT = 8'h40;
  localparam logic [7:0] REG_UP_SLOT = 8'h60;
  localparam int PASS = 0;
  localparam int EXTRACT = 1;
  localparam int INSERT = 2;
  localparam logic [7:0] OUR_ADDRESS = 8'd1;
  localparam logic [7:0] NODE2_ADDRESS = 8'd2;

  // BENCH SIZES AND TIMING
  localparam int EDGES = 16384;          // ring of line clock edges
  localparam int RING = 64;              // ring of superframes and upstream records
  localparam int COMMANDS = 512;
  localparam int TDM_RING = 64;
  localparam int MAX_VECTOR_FRAMES = 64;
  localparam real LINE_PERIOD = 20.3451;
  localparam real LINE_PHASE = 3.3;      // a_clk starts out of phase with core_clk
  localparam real SUPERFRAME_NS = 1024.0 * 20.3451;

  // lock model states and expectation kinds
  localparam int SEARCH = 0;
  localparam int CHECK = 1;
  localparam int LOCKED = 2;
  localparam int EXACT = 0;
  localparam int EXACT_OR_ZERO = 1;
  localparam int UNKNOWN = 2;

  // PADS
  logic       core_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       bist_en = 1'b0;
  logic       a_clk = 1'b0;
  logic       a_rx = 1'b0;
  logic       b_rx = 1'b0;
  logic [7:0] pdm_data = 8'h00;
  logic [1:0] tdm_din = 2'b00;
  wire        bist_done;
  wire        bist_fail;
  wire        line_lock;
  wire        tdm_bclk;
  wire        tdm_fsync;
  wire [1:0]  tdm_dout;
  wire        a_tx;
  wire        a_tx_en;
  wire        b_clk;
  wire        b_tx;
  wire        b_tx_en;
  wire [3:0]  pdm_clk;

  kenora_chip dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_en   (bist_en),
    .a_clk     (a_clk),
    .a_rx      (a_rx),
    .b_rx      (b_rx),
    .pdm_data  (pdm_data),
    .tdm_din   (tdm_din),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .line_lock (line_lock),
    .tdm_bclk  (tdm_bclk),
    .tdm_fsync (tdm_fsync),
    .tdm_dout  (tdm_dout),
    .a_tx      (a_tx),
    .a_tx_en   (a_tx_en),
    .b_clk     (b_clk),
    .b_tx      (b_tx),
    .b_tx_en   (b_tx_en),
    .pdm_clk   (pdm_clk)
  );

  // RUN STATE
  string test_name = "workload";
  real   core_period = 7.5188;
  int    errors = 0;
  bit    finished = 1'b0;
  real   watchdog_ns = 0.0;
  int    latency_worst = -1;
  int    latency_down = -1;
  int    latency_up = -1;
  int    checks_pass = 0;
  int    checks_insert = 0;
  int    checks_mic = 0;
  int    checks_mic_nonzero = 0;
  int    checks_tdm_in = 0;
  int    checks_tdm_out = 0;
  int    checks_extract_nonzero = 0;
  int    checks_response = 0;
  int    checks_refused = 0;
  int    checks_register = 0;
  int    checks_misc = 0;
  int    checks_tdm_quiet = 0;
  int    checks_held = 0;
  int    checks_dropped = 0;
  int    checks_resumed_extract = 0;
  int    checks_resumed_insert = 0;
  int    unknown_inserts = 0;
  int    unknown_tdm_frames = 0;
  int    open_tdm_words = 0;

  int    errors_shown = 40;
  bit    trace = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= errors_shown)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // RANDOM WORDS
  // Own generator, so that the stimulus does not depend on the simulator's seeding.
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // FRAMING FUNCTIONS
  logic [1023:0] scramble_mask;

  function automatic logic [1023:0] make_scramble_mask();
    logic [1023:0] mask;
    logic [14:0]   state;
    logic          out;
    mask = '0;
    state = 15'h7FFF;
    for (int i = 16; i < 1024; i++) begin
      out = state[14] ^ state[13];
      mask[i] = out;
      state = {state[13:0], out};
    end
    return mask;
  endfunction

  function automatic int slot_width(input int code);
    return (code >= 6) ? 32 : 8 + 4 * code;
  endfunction

  function automatic int slot_count(input logic [31:0] format);
    int count;
    count = int'(format[5:0]);
    return (count > 32) ? 32 : count;
  endfunction

  function automatic int slot_begin(input int k, input int width);
    return SLOT_START + k * (width + 4);
  endfunction

  function automatic bit slot_fits(input int k, input int width);
    return slot_begin(k, width) + width + 3 <= 1023;
  endfunction

  function automatic logic [1023:0] put_bits(input logic [1023:0] vector, input int start, input logic [63:0] value,
                                             input int width);
    for (int j = 0; j < width; j++)
      vector[start + j] = value[width - 1 - j];
    return vector;
  endfunction

  function automatic logic [63:0] get_bits(input logic [1023:0] vector, input int start, input int width);
    logic [63:0] value;
    value = '0;
    for (int j = 0; j < width; j++)
      value = {value[62:0], vector[start + j]};
    return value;
  endfunction

  function automatic logic [3:0] crc4(input logic [31:0] data, input int width);
    logic [3:0] c;
    logic       f;
    c = 4'h0;
    for (int j = width - 1; j >= 0; j--) begin
      f = c[3] ^ data[j];
      c = {c[2:0], 1'b0} ^ (f ? 4'b0011 : 4'b0000);
    end
    return c;
  endfunction

  function automatic logic [7:0] crc8(input logic [55:0] data);
    logic [7:0] c;
    logic       f;
    c = 8'h00;
    for (int j = 55; j >= 0; j--) begin
      f = c[7] ^ data[j];
      c = {c[6:0], 1'b0} ^ (f ? 8'h07 : 8'h00);
    end
    return c;
  endfunction

  function automatic logic [63:0] seal(input logic [63:0] body);
    return {body[63:8], crc8(body[63:8])};
  endfunction

  function automatic bit frame_crc_ok(input logic [63:0] frame);
    return crc8(frame[63:8]) == frame[7:0];
  endfunction

  function automatic logic [63:0] control_frame(input logic [7:0] target, input int command, input logic [7:0] register,
                                                input logic [31:0] data);
    return seal({target, 4'(command), register, data, 4'h0, 8'h00});
  endfunction

  function automatic logic [63:0] response_frame(input logic [7:0] node, input int code, input logic [7:0] register,
                                                 input logic [31:0] data, input int command);
    return seal({node, 4'(code), register, data, 4'(command), 8'h00});
  endfunction

  // Data bits of a left-justified slot word, right-aligned.
  function automatic logic [31:0] slot_data(input logic [31:0] word, input int width);
    return word >> (32 - width);
  endfunction

  function automatic logic [31:0] width_mask(input int width);
    return (width >= 32) ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF >> width);
  endfunction

  // Superframe with sync, frame and slot words (left-justified); crc_flip marks slots sent with a bad CRC.
  function automatic logic [1023:0] build_plain(input logic [15:0] sync, input logic [63:0] frame, input int width,
                                                input int count, input logic [31:0] words [32],
                                                input logic [31:0] crc_flip);
    logic [1023:0] plain;
    logic [31:0]   data;
    int            start;
    plain = '0;
    plain = put_bits(plain, 0, 64'(sync), 16);
    plain = put_bits(plain, 16, frame, 64);
    for (int k = 0; k < count; k++) begin
      if (!slot_fits(k, width))
        break;
      start = slot_begin(k, width);
      data = slot_data(words[k], width);
      plain = put_bits(plain, start, 64'(data), width);
      plain = put_bits(plain, start + width, 64'(crc4(data, width) ^ (crc_flip[k] ? 4'b1010 : 4'b0000)), 4);
    end
    return plain;
  endfunction

  // VECTORS
  logic [16:0] pdm_vector [0:MAX_VECTOR_FRAMES*64-1];
  logic [24:0] mic_vector [0:MAX_VECTOR_FRAMES*16-1];
  logic [15:0] example_wire [0:63];
  logic [63:0] example_inputs [0:5];
  int          vector_frames = 0;

  task automatic load_vectors();
    int periods;
    int samples;
    for (int i = 0; i < MAX_VECTOR_FRAMES * 64; i++)
      pdm_vector[i] = 17'h10000;
    for (int i = 0; i < MAX_VECTOR_FRAMES * 16; i++)
      mic_vector[i] = 25'h1000000;
    for (int i = 0; i < 64; i++)
      example_wire[i] = 16'hxxxx;
    $readmemh("tests/cases/pdm_stream.hex", pdm_vector);
    $readmemh("tests/cases/mic_expected.hex", mic_vector);
    $readmemh("tests/cases/superframe_example.hex", example_wire);
    $readmemh("tests/cases/superframe_example_inputs.hex", example_inputs);
    periods = 0;
    while (periods < MAX_VECTOR_FRAMES * 64 && !pdm_vector[periods][16])
      periods++;
    samples = 0;
    while (samples < MAX_VECTOR_FRAMES * 16 && !mic_vector[samples][24])
      samples++;
    vector_frames = samples / 16;
    if (vector_frames < 8 || periods != vector_frames * 64 || samples != vector_frames * 16)
      fail($sformatf("microphone vectors unreadable: %0d periods, %0d samples", periods, samples));
    $display("vectors: %0d microphone frames", vector_frames);
  endtask

  // Our framing functions against the reference model's example superframe.
  task automatic check_example();
    logic [31:0]   words [32];
    logic [1023:0] wire_bits;
    logic [63:0]   frame;
    int            code;
    int            count;
    frame = example_inputs[0];
    code = int'(example_inputs[1][10:8]);
    count = slot_count(32'(example_inputs[1]));
    for (int k = 0; k < 32; k++)
      words[k] = (k < 4) ? example_inputs[2 + k][31:0] : 32'h0;
    if (frame !== control_frame(OUR_ADDRESS, CMD_WRITE, REG_DN_FORMAT, 32'(example_inputs[1])))
      fail($sformatf("example control frame %h differs from the bench's packing", frame));
    if (!frame_crc_ok(frame))
      fail("example control frame CRC-8 differs from the bench's");
    wire_bits = build_plain(SYNC_DOWN, frame, slot_width(code), count, words, 32'h0) ^ scramble_mask;
    for (int i = 0; i < 64; i++)
      if (example_wire[i] !== 16'(get_bits(wire_bits, 16 * i, 16)))
        fail($sformatf("example superframe word %0d: model %h, bench %h", i, example_wire[i],
                       16'(get_bits(wire_bits, 16 * i, 16))));
    checks_misc++;
  endtask

  // REGISTER MODEL
  logic [7:0]  reg_node_address = 8'h00;
  bit          reg_discovered = 1'b0;
  logic [31:0] reg_control = 32'h0;
  logic [31:0] reg_dn_format = 32'h0;
  logic [31:0] reg_up_format = 32'h0;
  logic [31:0] reg_dn_slot [32];
  logic [31:0] reg_up_slot [32];
  int          control_errors = 0;
  int          entry_write_n [2][32];      // superframe of the last write to an entry
  logic [31:0] entry_old [2][32];          // entry before that write
  int          last_up_write_edge = -1000;
  int          slot_error_edges [4096];
  int          slot_error_total = 0;
  int          slot_error_clear_edge = -1;
  int          core_reset_n [16];
  int          core_reset_virt [16];
  int          core_resets = 0;
  bit          node2_discovered = 1'b0;
  bit          extract_written = 1'b0;       // a slot entry with the extract action was decoded

  // COMMAND LOG
  logic [63:0] command_frame [COMMANDS];
  int          command_n [COMMANDS];
  bit          command_decoded [COMMANDS];
  bit          command_taken [COMMANDS];
  bit          command_expect_response [COMMANDS];
  logic [63:0] command_response [COMMANDS];
  logic [63:0] command_response_mask [COMMANDS];
  bit          command_response_seen [COMMANDS];
  bit          command_value_check [COMMANDS];   // compare the read data with command_value
  logic [31:0] command_value [COMMANDS];
  logic [63:0] command_response_observed [COMMANDS];
  int          command_head = 0;
  int          command_tail = 0;

  // pending response of our node, and of the node below
  bit          response_pending = 1'b0;
  logic [63:0] response_pending_frame;
  int          response_pending_ready = 0;
  int          response_pending_command = -1;
  bit          node2_response_pending = 1'b0;
  logic [63:0] node2_response_frame;
  int          node2_response_ready = 0;

  // DOWNSTREAM SUPERFRAMES FROM THE MAIN NODE
  logic [1023:0] dn_plain [RING];
  logic [1023:0] dn_wire [RING];
  int            dn_tag [RING];
  logic [63:0]   dn_control [RING];
  int            dn_command [RING];
  int            dn_start_edge [RING];
  int            dn_last_edge [RING];
  bit            dn_contiguous [RING];
  bit            dn_locked [RING];
  bit            dn_skip [RING];
  int            dn_width [RING];
  int            dn_count [RING];
  logic [12:0]   dn_entry [RING][32];
  logic [12:0]   dn_up_entry [RING][32];       // upstream table at the start of the superframe
  bit            dn_b_enable [RING];
  int            main_dn_code = 4;
  int            main_dn_count = 0;
  logic [31:0]   dn_crc_flip_next = 32'h0;     // one-shot: slots of the next superframe sent with a bad CRC
  int            dn_sync_misses = 0;           // next superframes sent with a wrong sync word
  int            dn_false_sync_slot = -1;      // one-shot: a pass slot whose wire bits show the sync word
  int            a_drive_virt = -1;            // line bit now on a_rx, as superframe * 1024 + bit
  int            drive_n = 0;
  event          superframe_tick;

  // UPSTREAM SUPERFRAMES, FROM THE NODE BELOW OR ORIGINATED BY US
  logic [1023:0] up_plain [RING];
  logic [1023:0] up_wire [RING];
  int            up_tag [RING];
  bit            up_originated [RING];
  int            up_created_edge [RING];
  int            up_start_edge [RING];
  int            up_last_edge [RING];
  bit            up_contiguous [RING];
  bit            up_truncated [RING];
  int            up_latched [RING];
  bit            up_latch_ambiguous [RING];
  bit            up_table_ambiguous [RING];
  bit            up_locked [RING];
  bit            up_skip [RING];
  int            up_width [RING];
  int            up_count [RING];
  logic [12:0]   up_entry [RING][32];
  bit            up_ours [RING];
  logic [63:0]   up_response [RING];
  int            up_response_command [RING];
  int            up_label_id [RING];
  int            up_label_tag [RING];
  int            up_label_hits [RING];
  int            up_next_id = 0;
  int            up_next_check = 0;

  // node below
  bit            node2_on = 1'b0;
  int            node2_offset = 300;
  bit            node2_align = 1'b0;
  int            node2_id = -1;
  int            node2_j = 0;
  int            node2_code = 4;
  int            node2_count = 0;
  logic [31:0]   node2_crc_flip_next = 32'h0;
  int            node2_sync_misses = 0;
  int            b_drive_id = -1;
  int            b_drive_j = 0;
  int            b_clock_edges = 0;

  // EDGE RECORDS
  int  edge_count = 0;
  int  line_reset_end_edge = 0;
  real last_rise = 0.0;
  bit  a_in [EDGES];
  int  a_virt [EDGES];
  bit  b_in [EDGES];
  int  b_id [EDGES];
  int  b_j [EDGES];
  bit  up_in [EDGES];
  bit  dn_over [EDGES];
  bit  up_over [EDGES];
  bit  dn_care [EDGES];
  bit  up_care [EDGES];
  bit  b_enable_at [EDGES];
  bit  lock_a_at [EDGES];
  bit  a_tx_seen [EDGES];
  bit  a_tx_en_seen [EDGES];
  bit  b_tx_seen [EDGES];
  bit  b_tx_en_seen [EDGES];
  bit  check_down = 1'b0;
  bit  check_up = 1'b0;
  int  care_from_edge = 0;
  int  b_enable_change_edge = -1000;
  bit  current_b_enable = 1'b0;
  bit  line_lock_checked = 1'b0;

  // LOCK MODELS: 0 follows a_rx, 1 follows b_rx
  logic [15:0] lock_shift [2];
  int          lock_count [2];
  int          lock_state [2];
  int          lock_misses [2];
  int          lock_change_edge [2];
  int          lock_gain_n = -1;
  int          first_lock_n = -1;
  int          startup_until_n = 1 << 30;
  int          disturb_from_n = 1 << 30;
  int          disturb_until_n = -1;
  int          bist_until_n = -1;
  int          held_from_n = 1 << 30;       // inserted superframes that may still be zero after a hold
  int          held_until_n = -1;
  int          dropped_from_n = 1 << 30;    // TDM frames fed only from extract rows of a hold
  int          dropped_until_n = -1;
  int          resumed_n = -1;              // first TDM frame fed from a row written after a hold
  int          insert_resumed_n = -1;       // first inserted superframe that the core rewrote after a hold
  int          line_stop = 0;
  real         line_stretch = 0.0;          // added once to the next low phase of a_clk
  int          line_resets = 0;
  int          clock_gaps = 0;

  function automatic void lock_drop(input int side, input int e);
    if (lock_state[side] == LOCKED)
      lock_change_edge[side] = e;
    lock_state[side] = SEARCH;
    lock_misses[side] = 0;
  endfunction

  function automatic void lock_step(input int side, input bit value, input logic [15:0] sync, input int e);
    bit match;
    lock_shift[side] = {lock_shift[side][14:0], value};
    lock_count[side] = (lock_count[side] + 1) & 1023;
    match = (lock_shift[side] == sync);
    case (lock_state[side])
      SEARCH: begin
        if (match) begin
          lock_count[side] = 15;
          lock_state[side] = CHECK;
        end
      end
      CHECK: begin
        if (lock_count[side] == 15) begin
          lock_state[side] = match ? LOCKED : SEARCH;
          lock_misses[side] = 0;
          if (match)
            lock_change_edge[side] = e;
        end
      end
      default: begin
        if (lock_count[side] == 15) begin
          if (match)
            lock_misses[side] = 0;
          else
            lock_misses[side]++;
          if (lock_misses[side] == 4) begin
            lock_state[side] = SEARCH;
            lock_misses[side] = 0;
            lock_change_edge[side] = e;
          end
        end
      end
    endcase
  endfunction

  // TDM PEER RECORDS
  int          bclk_edges = 0;
  int          bclk_a_edge = 0;
  int          tdm_ref_bclk = -1;
  int          tdm_drive_id = -1;
  int          tdm_drive_start_bclk [TDM_RING];
  int          tdm_drive_k = -1;
  // receive frames as the chip sees them, delimited by tdm_fsync
  int          rx_frames = 0;
  int          rx_start_virt [TDM_RING];
  int          rx_start_bclk [TDM_RING];
  int          rx_end_virt [TDM_RING];
  int          rx_drive_id [TDM_RING];
  bit          rx_valid [TDM_RING];
  bit          rx_closed [TDM_RING];
  // transmit frames as captured
  bit          out_active = 1'b0;
  int          out_start_virt = 0;
  int          out_periods = 0;
  logic [31:0] out_words [16];
  bit          out_fsync_error = 1'b0;
  bit          fsync_position_reported = 1'b0;

  function automatic logic [31:0] tdm_word(input int channel, input int id);
    logic [3:0] c;
    logic [11:0] f;
    c = 4'(channel);
    f = 12'(id);
    return {c, f[3:0], f[11:4], c ^ 4'hA, f[3:0] ^ 4'h5, 8'(id * 7 + channel * 13)};
  endfunction

  // MICROPHONE STREAM
  bit          mic_request = 1'b0;
  int          mic_label = -1;           // superframe in which the first stream frame starts
  int          mic_period = -1;          // stream period now driven, -1 while idle
  int          mic_frame_period = 0;
  logic [15:0] mic_bits = 16'h0000;
  bit          mic_done = 1'b0;
  bit          mic_noise_request = 1'b0; // random bits for the whole next TDM frame
  bit          mic_noise = 1'b0;
  int          mic_reset_after = 1 << 30; // a core reset in the stream voids its samples
  event        tdm_frame_tick;           // TDM frame start, after the period bookkeeping

  // EXPECTED INSERTED WORDS
  // Line clock edges on which the chip first sampled bist_en high and low
  bit          bist_en_seen = 1'b0;
  int          hold_rise_edge [16];
  int          hold_fall_edge [16];
  int          holds = 0;

  // The line side sends zero in an inserted slot whose word it reads while bist_en is high. Slots within 32 line
  // cycles of a change of bist_en are left out, because bist_en passes a synchronizer and the word is read a few
  // cycles into the slot.
  function automatic bit slot_held(input int e);
    for (int h = 0; h < holds; h++)
      if (e >= hold_rise_edge[h] + 32 && e + 32 <= hold_fall_edge[h])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int latest_core_reset_virt(input int before_virt);
    int best;
    best = -(1 << 30);
    for (int r = 0; r < core_resets; r++)
      if (core_reset_virt[r] <= before_virt && core_reset_virt[r] > best)
        best = core_reset_virt[r];
    return best;
  endfunction

  function automatic void tdm_source(input int t, input int channel, output logic [31:0] word, output int kind);
    int step_virt;
    int reset_virt;
    int best;
    word = 32'h0;
    kind = EXACT;
    step_virt = (t - 2) * 1024;
    reset_virt = latest_core_reset_virt(step_virt - 30);
    best = -1;
    for (int f = (rx_frames > TDM_RING ? rx_frames - TDM_RING : 0); f < rx_frames; f++) begin
      int slot;
      slot = f & (TDM_RING - 1);
      if (!rx_closed[slot])
        continue;
      if (rx_end_virt[slot] > step_virt - 30 && rx_end_virt[slot] <= step_virt + 60) begin
        kind = UNKNOWN;
        return;
      end
      if (rx_end_virt[slot] <= step_virt - 30)
        if (best < 0 || rx_end_virt[slot] > rx_end_virt[best & (TDM_RING - 1)])
          best = f;
    end
    if (best < 0) begin
      if (rx_frames > TDM_RING)
        kind = UNKNOWN;
      return;
    end
    if (rx_start_virt[best & (TDM_RING - 1)] <= reset_virt)
      return;
    if (!rx_valid[best & (TDM_RING - 1)]) begin
      kind = UNKNOWN;
      return;
    end
    word = tdm_word(channel, rx_drive_id[best & (TDM_RING - 1)]);
  endfunction

  function automatic void mic_source(input int t, input int microphone, output logic [31:0] word, output int kind);
    int k;
    word = 32'h0;
    kind = EXACT;
    if (mic_label < 0)
      return;
    k = t - 4 - mic_label;
    if (k < 0)
      return;
    if (k >= vector_frames || t > mic_reset_after) begin
      kind = UNKNOWN;
      return;
    end
    word = {mic_vector[k * 16 + microphone][23:0], 8'h00};
  endfunction

  // A whole word of the TDM peer on one channel, from any frame
  function automatic bit tdm_shaped(input logic [31:0] data, input int channel, input int width);
    logic [31:0] word;
    word = data << (32 - width);
    if (width < 16)
      return 1'b0;
    return data == slot_data(tdm_word(channel, int'({word[23:16], word[27:24]})) & width_mask(width), width);
  endfunction

  // Word of a source for inserted superframe t, with the windows that the specification leaves open.
  function automatic void source_word(input int t, input int source, output logic [31:0] word, output int kind);
    if (source < 16)
      mic_source(t, source, word, kind);
    else
      tdm_source(t, source - 16, word, kind);
    for (int r = 0; r < core_resets; r++) begin
      if (t > core_reset_n[r] && t <= core_reset_n[r] + 3 && kind != UNKNOWN) begin
        word = 32'h0;
        return;
      end
    end
    for (int r = 0; r < core_resets; r++)
      if ((t == core_reset_n[r] || t == core_reset_n[r] - 1) && kind == EXACT)
        kind = EXACT_OR_ZERO;
    if (t <= startup_until_n && kind == EXACT)
      kind = EXACT_OR_ZERO;
    if (t <= bist_until_n && kind == EXACT)
      kind = EXACT_OR_ZERO;
    if (t >= held_from_n && t <= held_until_n && kind == EXACT)
      kind = EXACT_OR_ZERO;
    if (t >= disturb_from_n && t <= disturb_until_n)
      kind = UNKNOWN;
  endfunction

  // Checks one inserted slot; direction 0 downstream, 1 upstream.
  function automatic void check_insert(input int direction, input int label, input int k, input logic [12:0] entry,
                                       input logic [31:0] observed_data, input logic [3:0] observed_crc,
                                       input int width, input int slot_edge, input string where);
    logic [31:0] expected;
    logic [31:0] old_word;
    logic [31:0] mask;
    int          kind;
    int          old_kind;
    bit          ok;
    bit          relaxed;
    old_kind = EXACT;
    mask = width_mask(width);
    if (observed_crc !== crc4(observed_data, width)) begin
      fail($sformatf("%s slot %0d: inserted CRC %h, data %h needs %h", where, k, observed_crc, observed_data,
                     crc4(observed_data, width)));
      return;
    end
    if (slot_held(slot_edge)) begin
      if (observed_data != 32'h0)
        fail($sformatf("%s slot %0d: inserted %h while bist_en is high, expected zero", where, k, observed_data));
      checks_held++;
      return;
    end
    source_word(label, int'(entry[12:8]), expected, kind);
    relaxed = (label >= entry_write_n[direction][k] && label <= entry_write_n[direction][k] + 2);
    if (relaxed) begin
      ok = (observed_data == 32'h0) || (observed_data == slot_data(expected & mask, width) && kind != UNKNOWN);
      if (entry_old[direction][k][1:0] == 2'(INSERT)) begin
        source_word(label, int'(entry_old[direction][k][12:8]), old_word, old_kind);
        if (observed_data == slot_data(old_word & mask, width) && old_kind != UNKNOWN)
          ok = 1'b1;
      end
      if (kind == UNKNOWN || old_kind == UNKNOWN)
        ok = 1'b1;
    end else if (kind == UNKNOWN) begin
      ok = 1'b1;
      unknown_inserts++;
      if (trace)
        $display("TRACE %0.1f ns: %s slot %0d (source %0d, row %0d): value not known", $realtime, where, k, entry[12:8],
                 label);
    end else if (kind == EXACT_OR_ZERO) begin
      ok = (observed_data == 32'h0) || (observed_data == slot_data(expected & mask, width));
      // The core's first words after BIST can come from the TDM frame that it received when bist_en rose.
      if (label >= held_from_n && label <= held_until_n && entry[12:8] >= 16 &&
          tdm_shaped(observed_data, int'(entry[11:8]), width))
        ok = 1'b1;
    end else begin
      ok = (observed_data == slot_data(expected & mask, width));
    end
    if (!ok)
      fail($sformatf("%s slot %0d (source %0d, row %0d): inserted %h, expected %h%s", where, k, entry[12:8], label,
                     observed_data, slot_data(expected & mask, width), (kind == EXACT_OR_ZERO) ? " or zero" : ""));
    checks_insert++;
    if (ok && !relaxed && kind == EXACT && label == insert_resumed_n && expected != 32'h0)
      checks_resumed_insert++;
    if (!relaxed && kind == EXACT && entry[12:8] < 16 && mic_label >= 0 && label - 4 - mic_label >= 0) begin
      checks_mic++;
      if (label == burst_label)
        checks_burst_mic++;
      if (expected != 32'h0)
        checks_mic_nonzero++;
    end
    if (!relaxed && kind == EXACT && entry[12:8] >= 16 && expected != 32'h0)
      checks_tdm_in++;
  endfunction

  // CONTROL FRAME DECODE MODEL
  function automatic bit register_readable(input logic [7:0] register);
    return register <= REG_MAC_CYCLES || (register >= REG_DN_SLOT && register < REG_UP_SLOT + 32);
  endfunction

  function automatic bit register_writable(input logic [7:0] register);
    return register == REG_CONTROL || register == REG_DN_FORMAT || register == REG_UP_FORMAT ||
           register == REG_SLOT_ERRORS || register == REG_CONTROL_ERRORS ||
           (register >= REG_DN_SLOT && register < REG_UP_SLOT + 32);
  endfunction

  int bist_done_change_edge = -1000;
  bit bist_expected = 1'b0;
  int bist_fail_change_edge = -1000;
  bit bist_fail_expected = 1'b0;

  function automatic int slot_errors_at(input int e, output bit ambiguous);
    int count;
    count = 0;
    ambiguous = 1'b0;
    for (int i = 0; i < slot_error_total && i < 4096; i++) begin
      if (slot_error_edges[i] > slot_error_clear_edge && slot_error_edges[i] < e)
        count++;
      if ((slot_error_edges[i] - e) <= 16 && (e - slot_error_edges[i]) <= 16)
        ambiguous = 1'b1;
      if ((slot_error_edges[i] - slot_error_clear_edge) <= 16 && (slot_error_clear_edge - slot_error_edges[i]) <= 16)
        ambiguous = 1'b1;
    end
    return (count > 65535) ? 65535 : count;
  endfunction

  function automatic void read_value(input logic [7:0] register, input int e, output logic [31:0] value,
                                     output logic [31:0] mask);
    bit ambiguous;
    value = 32'h0;
    mask = 32'hFFFF_FFFF;
    case (register)
      REG_NODE: value = {23'h0, reg_discovered, reg_node_address};
      REG_CONTROL: value = reg_control;
      REG_DN_FORMAT: value = reg_dn_format;
      REG_UP_FORMAT: value = reg_up_format;
      REG_STATUS: begin
        value = {27'h0, bist_fail_expected, bist_expected, 1'b1, lock_state[1] == LOCKED, 1'b1};
        if (!reg_control[0] || (e - lock_change_edge[1]) < 64)
          mask[1] = 1'b0;
        if (bist_en)
          mask[2] = 1'b0;
        if ((e - bist_done_change_edge) < 200)
          mask[3] = 1'b0;
        if ((e - bist_fail_change_edge) < 200)
          mask[4] = 1'b0;
      end
      REG_SLOT_ERRORS: begin
        value = 32'(slot_errors_at(e, ambiguous));
        if (ambiguous)
          mask = 32'h0;
      end
      REG_CONTROL_ERRORS: value = 32'(control_errors);
      REG_MAC_CYCLES: mask = 32'h0;
      default: begin
        if (register >= REG_DN_SLOT && register < REG_DN_SLOT + 32)
          value = reg_dn_slot[register - REG_DN_SLOT];
        else if (register >= REG_UP_SLOT && register < REG_UP_SLOT + 32)
          value = reg_up_slot[register - REG_UP_SLOT];
      end
    endcase
  endfunction

  function automatic void apply_write(input logic [7:0] register, input logic [31:0] data, input int n, input int e);
    int k;
    case (register)
      REG_CONTROL: reg_control = data & 32'h1;
      REG_DN_FORMAT: reg_dn_format = data & 32'h73F;
      REG_UP_FORMAT: begin
        reg_up_format = data & 32'h73F;
        last_up_write_edge = e;
      end
      REG_SLOT_ERRORS: slot_error_clear_edge = e;
      REG_CONTROL_ERRORS: control_errors = 0;
      default: begin
        if (register >= REG_DN_SLOT && register < REG_DN_SLOT + 32) begin
          k = register - REG_DN_SLOT;
          if (data[1:0] == 2'(EXTRACT))
            extract_written = 1'b1;
          entry_old[0][k] = reg_dn_slot[k];
          reg_dn_slot[k] = data & 32'h1F03;
          entry_write_n[0][k] = n;
        end else if (register >= REG_UP_SLOT && register < REG_UP_SLOT + 32) begin
          k = register - REG_UP_SLOT;
          if (data[1:0] == 2'(EXTRACT))
            extract_written = 1'b1;
          entry_old[1][k] = reg_up_slot[k];
          reg_up_slot[k] = data & 32'h1F03;
          entry_write_n[1][k] = n;
          last_up_write_edge = e;
        end
      end
    endcase
  endfunction

  function automatic void core_reset_event(input int n, input int e);
    if (core_resets < 16) begin
      core_reset_n[core_resets] = n;
      core_reset_virt[core_resets] = a_virt[e & (EDGES - 1)];
      core_resets++;
    end
    if (mic_label >= 0 && mic_reset_after > n)
      mic_reset_after = n;
  endfunction

  // Node below: answers commands for address 2 in its next upstream superframe.
  function automatic void node2_decode(input logic [63:0] frame, input int e);
    logic [7:0] target;
    int         command;
    logic [7:0] register;
    logic [31:0] data;
    target = frame[63:56];
    command = int'(frame[55:52]);
    register = frame[51:44];
    if (target != NODE2_ADDRESS || command == CMD_NOP)
      return;
    if (command == CMD_DISCOVER && node2_discovered)
      return;
    if (command == CMD_DISCOVER)
      node2_discovered = 1'b1;
    data = (command == CMD_READ) ? {16'h2A2A, 8'h00, register} : 32'h0;
    node2_response_frame = response_frame(NODE2_ADDRESS, RESP_ACK, register, data, command);
    node2_response_pending = 1'b1;
    node2_response_ready = e + 16;
  endfunction

  function automatic void decode_control(input int n, input int e);
    int          s;
    int          id;
    logic [63:0] frame;
    logic [7:0]  target;
    int          command;
    logic [7:0]  register;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    int          code;
    bit          respond;
    s = n & (RING - 1);
    id = dn_command[s];
    frame = dn_control[s];
    if (id >= 0)
      command_decoded[id] = 1'b1;
    if (trace)
      $display("TRACE %0.1f ns: superframe %0d control %h, lock %0d/%0d, command %0d", $realtime, n, frame,
               lock_state[0], lock_count[0], id);
    if (!(lock_state[0] == LOCKED && lock_count[0] == 79))
      return;
    if (!frame_crc_ok(frame)) begin
      if (control_errors < 65535)
        control_errors++;
      return;
    end
    target = frame[63:56];
    command = int'(frame[55:52]);
    register = frame[51:44];
    data = frame[43:12];
    if (dn_b_enable[s] && node2_on)
      node2_decode(frame, e);
    if (command == CMD_NOP)
      return;
    if (id >= 0)
      command_taken[id] = 1'b0;
    if (target == BROADCAST) begin
      if (!reg_discovered)
        return;
      if (command == CMD_WRITE && register_writable(register)) begin
        apply_write(register, data, n, e);
        if (id >= 0)
          command_taken[id] = 1'b1;
      end
      if (command == CMD_CORE_RESET) begin
        core_reset_event(n, e);
        if (id >= 0)
          command_taken[id] = 1'b1;
      end
      return;
    end
    respond = 1'b0;
    code = RESP_ACK;
    value = 32'h0;
    mask = 32'hFFFF_FFFF;
    if (command == CMD_DISCOVER) begin
      if (reg_discovered)
        return;
      reg_node_address = target;
      reg_discovered = 1'b1;
      respond = 1'b1;
    end else begin
      if (!reg_discovered || target != reg_node_address)
        return;
      respond = 1'b1;
      case (command)
        CMD_WRITE: begin
          if (register_writable(register))
            apply_write(register, data, n, e);
          else
            code = RESP_REFUSED;
        end
        CMD_READ: begin
          if (register_readable(register))
            read_value(register, e, value, mask);
          else
            code = RESP_REFUSED;
        end
        CMD_CORE_RESET: core_reset_event(n, e);
        default: code = RESP_REFUSED;
      endcase
    end
    if (id >= 0) begin
      command_taken[id] = (code == RESP_ACK);
      command_expect_response[id] = respond;
      command_response[id] = response_frame(reg_node_address, code, register, value, command);
      command_response_mask[id] = {20'hFFFFF, mask, 4'hF, (mask == 32'hFFFF_FFFF) ? 8'hFF : 8'h00};
    end
    if (respond) begin
      if (response_pending && response_pending_command >= 0)
        command_expect_response[response_pending_command] = 1'b0;
      response_pending = 1'b1;
      response_pending_frame = response_frame(reg_node_address, code, register, value, command);
      response_pending_ready = e + 8;
      response_pending_command = id;
    end
  endfunction

  // SUPERFRAME CONSTRUCTION
  function automatic void build_downstream(input int n);
    int          s;
    logic [31:0] words [32];
    logic [63:0] frame;
    logic [15:0] sync;
    logic [31:0] flip;
    logic [1023:0] plain;
    int          width;
    int          id;
    s = n & (RING - 1);
    id = -1;
    frame = 64'h0;
    if (command_head < command_tail) begin
      id = command_head;
      command_head++;
      frame = command_frame[id];
      command_n[id] = n;
    end
    sync = SYNC_DOWN;
    if (dn_sync_misses > 0) begin
      sync = SYNC_DOWN ^ 16'h0410;
      dn_sync_misses--;
    end
    width = slot_width(main_dn_code);
    for (int k = 0; k < 32; k++)
      words[k] = random_word() & width_mask(width);
    flip = dn_crc_flip_next;
    dn_crc_flip_next = 32'h0;
    // A false sync word: data bits chosen so that the wire shows the sync pattern inside a pass slot.
    if (dn_false_sync_slot >= 0 && width >= 16) begin
      int start;
      logic [15:0] pattern;
      start = slot_begin(dn_false_sync_slot, width);
      for (int j = 0; j < 16; j++)
        pattern[15 - j] = SYNC_DOWN[15 - j] ^ scramble_mask[start + j];
      words[dn_false_sync_slot] = {pattern, words[dn_false_sync_slot][15:0]} & width_mask(width);
      dn_false_sync_slot = -1;
    end
    plain = build_plain(sync, frame, width, main_dn_count, words, flip);
    dn_plain[s] = plain;
    dn_wire[s] = plain ^ scramble_mask;
    dn_tag[s] = n;
    dn_control[s] = frame;
    dn_command[s] = id;
    dn_start_edge[s] = -1;
    dn_last_edge[s] = -1;
    dn_contiguous[s] = 1'b0;
    dn_locked[s] = 1'b0;
    dn_skip[s] = 1'b0;
  endfunction

  function automatic void snapshot_upstream_table(input int r, input int e);
    up_width[r] = slot_width(int'(reg_up_format[10:8]));
    up_count[r] = slot_count(reg_up_format);
    for (int k = 0; k < 32; k++)
      up_entry[r][k] = reg_up_slot[k][12:0];
    up_table_ambiguous[r] = (e - last_up_write_edge) < 40;
  endfunction

  function automatic void new_upstream_record(input int id, input logic [1023:0] plain, input bit originated,
                                              input int e);
    int r;
    r = id & (RING - 1);
    up_plain[r] = plain;
    up_wire[r] = plain ^ scramble_mask;
    up_tag[r] = id;
    up_originated[r] = originated;
    up_created_edge[r] = e;
    up_start_edge[r] = -1;
    up_last_edge[r] = -1;
    up_contiguous[r] = 1'b0;
    up_truncated[r] = 1'b0;
    up_latched[r] = -1;
    up_latch_ambiguous[r] = 1'b0;
    up_locked[r] = 1'b0;
    up_skip[r] = 1'b0;
    up_ours[r] = 1'b0;
    up_response_command[r] = -1;
  endfunction

  function automatic void build_node2(input int id, input int e);
    logic [31:0] words [32];
    logic [63:0] frame;
    logic [15:0] sync;
    int          width;
    frame = 64'h0;
    if (node2_response_pending && e >= node2_response_ready) begin
      frame = node2_response_frame;
      node2_response_pending = 1'b0;
    end
    sync = SYNC_UP;
    if (node2_sync_misses > 0) begin
      sync = SYNC_UP ^ 16'h2002;
      node2_sync_misses--;
    end
    width = slot_width(node2_code);
    for (int k = 0; k < 32; k++)
      words[k] = random_word() & width_mask(width);
    new_upstream_record(id, build_plain(sync, frame, width, node2_count, words, node2_crc_flip_next), 1'b0, e);
    node2_crc_flip_next = 32'h0;
  endfunction

  function automatic logic [1023:0] originated_plain();
    return put_bits('0, 0, 64'(SYNC_UP), 16);
  endfunction

  // PER-EDGE BOOKKEEPING OF WHAT THE CHIP SAMPLES
  function automatic int entry_action(input logic [12:0] entry);
    return int'(entry[1:0]);
  endfunction

  function automatic void record_slot_error(input int e);
    if (slot_error_total < 4096)
      slot_error_edges[slot_error_total] = e;
    slot_error_total++;
  endfunction

  // Slot index of every bit position for each width, -1 outside the slots that fit; looked up on every edge.
  int slot_index [33][1024];
  bit slot_last [33][1024];

  function automatic void make_slot_tables();
    for (int width = 8; width <= 32; width += 4)
      for (int position = 0; position < 1024; position++) begin
        int k;
        k = (position - SLOT_START) / (width + 4);
        slot_index[width][position] = (position >= SLOT_START && slot_fits(k, width)) ? k : -1;
        slot_last[width][position] = (position >= SLOT_START) && (position == slot_begin(k, width) + width + 3);
      end
  endfunction

  // Slot index of a bit position, or -1; last marks the slot's last CRC bit.
  function automatic int slot_at(input int position, input int width, input int count, output bit last);
    int k;
    k = slot_index[width][position];
    last = slot_last[width][position];
    if (k >= count)
      k = -1;
    return k;
  endfunction

  function automatic void downstream_sample(input int e);
    int x;
    int v;
    int n;
    int i;
    int s;
    int k;
    bit last;
    bit over;
    x = e & (EDGES - 1);
    v = a_virt[x];
    n = v >> 10;
    i = v & 1023;
    s = n & (RING - 1);
    if (dn_start_edge[s] < 0 && dn_tag[s] == n) begin
      dn_start_edge[s] = e - i;
      dn_contiguous[s] = (i == 0);
      dn_width[s] = slot_width(int'(reg_dn_format[10:8]));
      dn_count[s] = slot_count(reg_dn_format);
      for (int j = 0; j < 32; j++) begin
        dn_entry[s][j] = reg_dn_slot[j][12:0];
        dn_up_entry[s][j] = reg_up_slot[j][12:0];
      end
      if (current_b_enable != reg_control[0])
        b_enable_change_edge = e;
      current_b_enable = reg_control[0];
      dn_b_enable[s] = reg_control[0];
    end else if (dn_last_edge[s] != e - 1) begin
      dn_contiguous[s] = 1'b0;
    end
    dn_last_edge[s] = e;
    if (i == 16) begin
      dn_locked[s] = (lock_state[0] == LOCKED && lock_count[0] == 16);
      if (lock_state[0] == LOCKED && lock_count[0] != 16)
        dn_skip[s] = 1'b1;
    end
    if (i == 79)
      decode_control(n, e);
    over = 1'b0;
    if (dn_locked[s]) begin
      k = slot_at(i, dn_width[s], dn_count[s], last);
      if (k >= 0) begin
        over = (entry_action(dn_entry[s][k]) == INSERT);
        if (last && entry_action(dn_entry[s][k]) == EXTRACT) begin
          int start;
          logic [31:0] data;
          start = slot_begin(k, dn_width[s]);
          data = 32'(get_bits(dn_plain[s], start, dn_width[s]));
          if (4'(get_bits(dn_plain[s], start + dn_width[s], 4)) != crc4(data, dn_width[s]))
            record_slot_error(e);
        end
      end
    end
    dn_over[x] = over;
    dn_care[x] = check_down && e >= care_from_edge && !dn_skip[s] &&
                 !(lock_state[0] == LOCKED && lock_count[0] != i);
    b_enable_at[x] = dn_b_enable[s];
    lock_a_at[x] = (lock_state[0] == LOCKED);
  endfunction

  function automatic void upstream_sample(input int e);
    int x;
    int id;
    int j;
    int r;
    int side;
    int v;
    int k;
    bit last;
    bit over;
    bit value;
    x = e & (EDGES - 1);
    v = a_virt[x];
    over = 1'b0;
    if (b_enable_at[x]) begin
      id = b_id[x];
      j = b_j[x];
      value = b_in[x];
      side = 1;
    end else begin
      side = 0;
      j = v & 1023;
      id = -1;
      if (j == 0) begin
        id = up_next_id;
        up_next_id++;
        new_upstream_record(id, originated_plain(), 1'b1, e);
      end else if (up_next_id > 0 && up_originated[(up_next_id - 1) & (RING - 1)] &&
                   up_start_edge[(up_next_id - 1) & (RING - 1)] == e - j) begin
        id = up_next_id - 1;
      end
      value = (id >= 0) ? up_wire[id & (RING - 1)][j] : 1'b0;
    end
    up_in[x] = value;
    up_care[x] = check_up && e >= care_from_edge;
    if (id >= 0 && up_tag[id & (RING - 1)] == id) begin
      r = id & (RING - 1);
      if (j == 0) begin
        int label;
        up_start_edge[r] = e;
        up_contiguous[r] = 1'b1;
        label = v >> 10;
        up_latched[r] = label;
        up_latch_ambiguous[r] = !up_originated[r] && ((v & 1023) >= 1020 || (v & 1023) <= 3);
        snapshot_upstream_table(r, e);
        if (up_label_tag[label & (RING - 1)] == label) begin
          up_label_hits[label & (RING - 1)]++;
        end else begin
          up_label_tag[label & (RING - 1)] = label;
          up_label_hits[label & (RING - 1)] = 1;
          up_label_id[label & (RING - 1)] = id;
        end
      end else if (up_last_edge[r] != e - 1 || up_start_edge[r] < 0) begin
        up_contiguous[r] = 1'b0;
      end
      up_last_edge[r] = e;
      if (j == 16) begin
        up_locked[r] = (lock_state[side] == LOCKED && lock_count[side] == 16);
        if (lock_state[side] == LOCKED && lock_count[side] != 16)
          up_skip[r] = 1'b1;
        if (up_table_ambiguous[r])
          up_skip[r] = 1'b1;
        if (up_locked[r] && !up_skip[r] && response_pending && e >= response_pending_ready) begin
          up_ours[r] = 1'b1;
          up_response[r] = response_pending_frame;
          up_response_command[r] = response_pending_command;
          response_pending = 1'b0;
        end
      end
      if (up_skip[r])
        up_care[x] = 1'b0;
      if (up_locked[r] && j >= 16) begin
        if (j < SLOT_START && up_ours[r])
          over = 1'b1;
        k = slot_at(j, up_width[r], up_count[r], last);
        if (k >= 0) begin
          if (entry_action(up_entry[r][k]) == INSERT)
            over = 1'b1;
          if (last && entry_action(up_entry[r][k]) == EXTRACT) begin
            int start;
            logic [31:0] data;
            start = slot_begin(k, up_width[r]);
            data = 32'(get_bits(up_plain[r], start, up_width[r]));
            if (4'(get_bits(up_plain[r], start + up_width[r], 4)) != crc4(data, up_width[r]))
              record_slot_error(e);
          end
        end
      end
    end else if (lock_state[side] == LOCKED) begin
      up_care[x] = 1'b0;
    end
    if (lock_state[side] == LOCKED && id >= 0 && lock_count[side] != j)
      up_care[x] = 1'b0;
    up_over[x] = over;
  endfunction

  // SUPERFRAME CHECKS
  function automatic int measure_latency(input bit upstream, input int start_edge, input logic [15:0] sync);
    bit match;
    for (int latency = 0; latency <= 10; latency++) begin
      match = 1'b1;
      for (int j = 0; j < 16; j++) begin
        int y;
        y = (start_edge + latency + j) & (EDGES - 1);
        if ((upstream ? a_tx_seen[y] : b_tx_seen[y]) !== sync[15 - j])
          match = 1'b0;
      end
      if (match)
        return latency;
    end
    return -1;
  endfunction

  function automatic void note_latency(input bit upstream, input int latency, input string where);
    if (latency < 0) begin
      fail($sformatf("%s: sync word not found on the far side within 10 line cycles", where));
      return;
    end
    if (latency > latency_worst)
      latency_worst = latency;
    if (upstream && latency > latency_up)
      latency_up = latency;
    if (!upstream && latency > latency_down)
      latency_down = latency;
    if (latency > 5)
      fail($sformatf("%s: pass-through latency %0d line cycles, more than 5", where, latency));
    else if (latency != 4)
      fail($sformatf("%s: pass-through latency %0d line cycles, the specification gives exactly 4", where, latency));
  endfunction

  function automatic void check_downstream(input int n);
    int          s;
    int          start_edge;
    int          width;
    string       where;
    s = n & (RING - 1);
    if (dn_tag[s] != n || dn_skip[s] || !dn_contiguous[s] || dn_start_edge[s] < 0)
      return;
    start_edge = dn_start_edge[s];
    if (!dn_b_enable[s] || !dn_care[start_edge & (EDGES - 1)] || !dn_care[(start_edge + 1023) & (EDGES - 1)])
      return;
    where = $sformatf("downstream superframe %0d", n);
    note_latency(1'b0, measure_latency(1'b0, start_edge, 16'(get_bits(dn_plain[s], 0, 16))), where);
    if (!dn_locked[s])
      return;
    width = dn_width[s];
    for (int k = 0; k < dn_count[s]; k++) begin
      int          start;
      logic [31:0] data;
      logic [3:0]  crc;
      if (!slot_fits(k, width))
        break;
      if (entry_action(dn_entry[s][k]) != INSERT)
        continue;
      start = slot_begin(k, width);
      data = 32'h0;
      crc = 4'h0;
      for (int j = 0; j < width + 4; j++) begin
        bit plain_bit;
        plain_bit = b_tx_seen[(start_edge + start + j + 4) & (EDGES - 1)] ^ scramble_mask[start + j];
        if (j < width)
          data = {data[30:0], plain_bit};
        else
          crc = {crc[2:0], plain_bit};
      end
      check_insert(0, n, k, dn_entry[s][k], data, crc, width, start_edge + start, where);
    end
  endfunction

  function automatic void check_upstream(input int id);
    int          r;
    int          start_edge;
    int          width;
    int          label;
    string       where;
    r = id & (RING - 1);
    if (up_tag[r] != id || up_skip[r] || !up_contiguous[r] || up_truncated[r] || up_start_edge[r] < 0)
      return;
    start_edge = up_start_edge[r];
    if (up_last_edge[r] != start_edge + 1023)
      return;
    if (!up_care[start_edge & (EDGES - 1)] || !up_care[(start_edge + 1023) & (EDGES - 1)])
      return;
    label = up_latched[r];
    where = $sformatf("upstream superframe %0d (%s, latched at %0d)", id, up_originated[r] ? "originated" : "from B",
                      label);
    // an originated superframe shows its sync word only if lock was held from its start
    if (!up_originated[r] || lock_a_at[start_edge & (EDGES - 1)])
      note_latency(1'b1, measure_latency(1'b1, start_edge, 16'(get_bits(up_plain[r], 0, 16))), where);
    if (!up_locked[r])
      return;
    // response frame
    if (up_ours[r]) begin
      logic [63:0] observed;
      int          command;
      observed = 64'h0;
      for (int j = 16; j < SLOT_START; j++)
        observed = {observed[62:0], a_tx_seen[(start_edge + j + 4) & (EDGES - 1)] ^ scramble_mask[j]};
      command = up_response_command[r];
      if (command >= 0) begin
        command_response_seen[command] = 1'b1;
        command_response_observed[command] = observed;
        if ((observed & command_response_mask[command]) !== (up_response[r] & command_response_mask[command]) ||
            !frame_crc_ok(observed))
          fail($sformatf("%s: response %h, expected %h", where, observed, up_response[r]));
        if (command_value_check[command] && observed[43:12] !== command_value[command])
          fail($sformatf("%s: register %h reads %h, expected %h", where, observed[51:44], observed[43:12],
                         command_value[command]));
      end else if (observed !== up_response[r]) begin
        fail($sformatf("%s: response %h, expected %h", where, observed, up_response[r]));
      end
      checks_response++;
      if (up_response[r][55:52] == 4'(RESP_REFUSED))
        checks_refused++;
    end
    if (up_latch_ambiguous[r])
      return;
    width = up_width[r];
    for (int k = 0; k < up_count[r]; k++) begin
      int          start;
      logic [31:0] data;
      logic [3:0]  crc;
      if (!slot_fits(k, width))
        break;
      if (entry_action(up_entry[r][k]) != INSERT)
        continue;
      start = slot_begin(k, width);
      data = 32'h0;
      crc = 4'h0;
      for (int j = 0; j < width + 4; j++) begin
        bit plain_bit;
        plain_bit = a_tx_seen[(start_edge + start + j + 4) & (EDGES - 1)] ^ scramble_mask[start + j];
        if (j < width)
          data = {data[30:0], plain_bit};
        else
          crc = {crc[2:0], plain_bit};
      end
      check_insert(1, label, k, up_entry[r][k], data, crc, width, start_edge + start, where);
    end
  endfunction

  // Extracted words of one buffer row, as the frame step of superframe label + 2 sends them on TDM; false where
  // the row is not known. The core picks the slots with its own table copy, which already holds the writes
  // decoded in superframes label and label + 1 that the line side had not yet used for the row. Such a slot was
  // not extracted, so its word is the one the core wrote at the step of superframe label - 2: zero, or an
  // inserted word that open marks as unknown.
  function automatic bit extract_row(input int label, output logic [31:0] words [16], output logic [15:0] open);
    int s;
    int step;
    int written;
    int id;
    int r;
    for (int c = 0; c < 16; c++)
      words[c] = 32'h0;
    open = 16'h0;
    s = label & (RING - 1);
    step = (label + 2) & (RING - 1);
    written = (label - 2) & (RING - 1);
    if (dn_tag[s] != label || dn_skip[s] || !dn_contiguous[s] || !dn_locked[s])
      return 1'b0;
    if (up_label_tag[s] != label || up_label_hits[s] != 1)
      return 1'b0;
    if (dn_tag[step] != label + 2 || dn_start_edge[step] < 0)
      return 1'b0;
    id = up_label_id[s];
    r = id & (RING - 1);
    if (up_tag[r] != id || up_skip[r] || !up_contiguous[r] || up_truncated[r] || !up_locked[r] ||
        up_latch_ambiguous[r] || up_last_edge[r] != up_start_edge[r] + 1023)
      return 1'b0;
    for (int direction = 0; direction < 2; direction++)
      for (int k = 0; k < 32; k++) begin
        logic [12:0]   entry;
        logic [12:0]   line_entry;
        logic [12:0]   write_entry;
        logic [1023:0] plain;
        int            width;
        int            count;
        int            channel;
        int            start;
        logic [31:0]   data;
        entry = (direction == 0) ? dn_entry[step][k] : dn_up_entry[step][k];
        if (entry_action(entry) != EXTRACT || entry[12] != 1'b0)
          continue;
        channel = int'(entry[11:8]);
        line_entry = (direction == 0) ? dn_entry[s][k] : up_entry[r][k];
        width = (direction == 0) ? dn_width[s] : up_width[r];
        count = (direction == 0) ? dn_count[s] : up_count[r];
        plain = (direction == 0) ? dn_plain[s] : up_plain[r];
        words[channel] = 32'h0;
        open[channel] = 1'b0;
        if (entry_action(line_entry) == EXTRACT && k < count && slot_fits(k, width)) begin
          start = slot_begin(k, width);
          data = 32'(get_bits(plain, start, width));
          if (4'(get_bits(plain, start + width, 4)) == crc4(data, width))
            words[channel] = data << (32 - width);
        end else begin
          write_entry = (direction == 0) ? dn_entry[written][k] : dn_up_entry[written][k];
          if (dn_tag[written] != label - 2 || entry_action(write_entry) == INSERT)
            open[channel] = 1'b1;
        end
      end
    return 1'b1;
  endfunction

  function automatic void check_tdm_out(input int start_virt, input logic [31:0] observed [16]);
    int          f;
    int          position;
    logic [31:0] expected [16];
    logic [15:0] open;
    logic [31:0] late [16];
    logic [15:0] late_open;
    bit          known;
    bit          zero;
    bit          same;
    bit          same_late;
    int          kind;
    f = start_virt >> 10;
    position = start_virt & 1023;
    if (lock_gain_n < 0 || f < lock_gain_n + 5 || lock_state[0] != LOCKED)
      return;
    if (f >= disturb_from_n && f <= disturb_until_n + 2)
      return;
    if (!fsync_position_reported) begin
      $display("TDM frame start seen at A bit %0d", position);
      fsync_position_reported = 1'b1;
    end
    if (position < 510 || position > 520) begin
      fail($sformatf("TDM frame starts at A bit %0d of superframe %0d, expected 512 once the divider has settled",
                     position, f));
      return;
    end
    checks_misc++;
    if (f >= dropped_from_n && f <= dropped_until_n) begin
      for (int c = 0; c < 16; c++)
        if (observed[c] != 32'h0) begin
          fail($sformatf("TDM frame at superframe %0d channel %0d: %h, expected zero from a row extracted during BIST",
                         f, c, observed[c]));
          break;
        end
      checks_dropped++;
      return;
    end
    if (f <= bist_until_n + 2)
      return;
    known = extract_row(f - 2, expected, open);
    if (!known) begin
      unknown_tdm_frames++;
      return;
    end
    kind = EXACT;
    for (int r = 0; r < core_resets; r++) begin
      if (core_reset_n[r] >= f - 2 && core_reset_n[r] <= f)
        kind = EXACT_OR_ZERO;
      if (core_reset_n[r] == f + 1)
        kind = UNKNOWN;
    end
    if (kind == UNKNOWN)
      return;
    zero = 1'b1;
    same = 1'b1;
    for (int c = 0; c < 16; c++) begin
      if (observed[c] != 32'h0)
        zero = 1'b0;
      if (open[c]) begin
        open_tdm_words++;
        continue;
      end
      if (observed[c] != expected[c])
        same = 1'b0;
      if (expected[c] != 32'h0)
        checks_extract_nonzero++;
    end
    checks_tdm_out++;
    if (f == resumed_n && same)
      for (int c = 0; c < 16; c++)
        if (!open[c] && expected[c] != 32'h0) begin
          checks_resumed_extract++;
          break;
        end
    if (same || (kind == EXACT_OR_ZERO && zero))
      return;
    same_late = extract_row(f - 3, late, late_open);
    for (int c = 0; c < 16; c++)
      if (late_open[c] || observed[c] != late[c])
        same_late = 1'b0;
    for (int c = 0; c < 16; c++)
      if (!open[c] && observed[c] != expected[c]) begin
        fail($sformatf("TDM frame at superframe %0d channel %0d: %h, expected %h (extracted from superframe %0d)%s",
                       f, c, observed[c], expected[c], f - 2,
                       same_late ? "; the frame carries superframe f-3, one frame late" : ""));
        break;
      end
  endfunction

  // LINE CLOCK, MAIN NODE AND OBSERVATION ON A
  function automatic void drive_downstream_bit();
    int n;
    int i;
    a_drive_virt++;
    n = a_drive_virt >> 10;
    i = a_drive_virt & 1023;
    if (i == 0 || a_drive_virt == 0)
      build_downstream(n);
    drive_n = n;
    a_rx = dn_wire[n & (RING - 1)][i];
  endfunction

  function automatic void line_edge(input int suppressed);
    int e;
    int x;
    edge_count++;
    e = edge_count;
    x = e & (EDGES - 1);
    // A gap of three or more line periods exceeds eight core cycles; 25 or more exceeds 64.
    if (suppressed >= 3) begin
      lock_drop(0, e);
      lock_drop(1, e);
      lock_gain_n = -1;
      if (suppressed >= 25) begin
        care_from_edge = e + 40;
        line_resets++;
      end else begin
        clock_gaps++;
      end
    end
    if (!rst_n) begin
      lock_drop(0, e);
      lock_drop(1, e);
    end
    if (bist_en != bist_en_seen) begin
      if (bist_en && holds < 16) begin
        hold_rise_edge[holds] = e;
        hold_fall_edge[holds] = 1 << 30;
        holds++;
      end else if (!bist_en && holds > 0) begin
        hold_fall_edge[holds - 1] = e;
      end
      bist_en_seen = bist_en;
    end
    a_in[x] = a_rx;
    a_virt[x] = a_drive_virt;
    b_in[x] = b_rx;
    b_id[x] = b_drive_id;
    b_j[x] = b_drive_j;
    begin
      bit was_locked;
      was_locked = (lock_state[0] == LOCKED);
      lock_step(0, a_rx, SYNC_DOWN, e);
      if (!was_locked && lock_state[0] == LOCKED) begin
        lock_gain_n = a_drive_virt >> 10;
        if (first_lock_n < 0) begin
          first_lock_n = lock_gain_n;
          startup_until_n = lock_gain_n + 3;
        end
      end
      if (was_locked && lock_state[0] != LOCKED)
        lock_gain_n = -1;
    end
    lock_step(1, b_rx, SYNC_UP, e);
    downstream_sample(e);
    upstream_sample(e);
    if ((a_drive_virt & 1023) == 600)
      check_downstream((a_drive_virt >> 10) - 1);
    while (up_next_check < up_next_id) begin
      int r;
      r = up_next_check & (RING - 1);
      if (up_tag[r] != up_next_check) begin
        up_next_check++;
      end else if (up_start_edge[r] >= 0 && e >= up_start_edge[r] + 1024 + 8) begin
        check_upstream(up_next_check);
        up_next_check++;
      end else if (e >= up_created_edge[r] + 2200) begin
        up_next_check++;
      end else begin
        break;
      end
    end
  endfunction

  function automatic void observe_a();
    int  e;
    int  x;
    int  y;
    bit  expected_enable;
    bit  quiet;
    e = edge_count;
    x = e & (EDGES - 1);
    a_tx_seen[x] = a_tx;
    a_tx_en_seen[x] = a_tx_en;
    if (e < 8 || e < care_from_edge)
      return;
    y = (e - 4) & (EDGES - 1);
    // line_lock against the lock model, with a few cycles for its pipeline
    if (e - lock_change_edge[0] > 6) begin
      if (line_lock !== (lock_state[0] == LOCKED))
        fail($sformatf("line_lock is %b, lock model says %0d", line_lock, lock_state[0] == LOCKED));
      line_lock_checked = 1'b1;
    end
    quiet = (e - lock_change_edge[0] <= 8) || (e - b_enable_change_edge <= 8) || (e - lock_change_edge[0] < 0);
    if (!quiet) begin
      expected_enable = b_enable_at[y] || (lock_state[0] == LOCKED);
      if (a_tx_en !== expected_enable)
        fail($sformatf("a_tx_en is %b, expected %b", a_tx_en, expected_enable));
      if (!b_enable_at[y] && (b_tx !== 1'b0 || b_tx_en !== 1'b0))
        fail($sformatf("b_tx %b and b_tx_en %b while b_enable is clear", b_tx, b_tx_en));
      if (expected_enable && up_care[y] && !up_over[y]) begin
        if (a_tx !== up_in[y])
          fail($sformatf("a_tx is %b, the upstream bit of 4 cycles before was %b", a_tx, up_in[y]));
        checks_pass++;
      end
    end
    if (a_tx_en === 1'b0 && a_tx !== 1'b0)
      fail("a_tx high while a_tx_en is low");
  endfunction

  initial begin : line_clock
    int suppressed;
    suppressed = 0;
    drive_downstream_bit();
    #(LINE_PHASE);
    forever begin
      bit real_edge;
      real_edge = (line_stop == 0);
      if (!real_edge)
        line_stop--;
      if (real_edge) begin
        a_clk = 1'b1;
        last_rise = $realtime;
        line_edge(suppressed);
        suppressed = 0;
      end else begin
        suppressed++;
      end
      #1.0;
      drive_downstream_bit();
      if ((a_drive_virt & 1023) == 0)
        -> superframe_tick;
      #(LINE_PERIOD / 2.0 - 1.0);
      if (real_edge)
        observe_a();
      a_clk = 1'b0;
      #(LINE_PERIOD / 2.0);
      if (line_stretch > 0.0) begin
        #(line_stretch);
        line_stretch = 0.0;
      end
    end
  end

  // NODE BELOW ON B
  function automatic void drive_upstream_bit(input int e);
    int next_position;
    if (!node2_on) begin
      node2_id = -1;
      b_rx = 1'b0;
      b_drive_id = -1;
      b_drive_j = 0;
      return;
    end
    next_position = (a_virt[e & (EDGES - 1)] + 1) & 1023;
    if (node2_align && next_position == node2_offset) begin
      if (node2_id >= 0 && node2_j < 1023)
        up_truncated[node2_id & (RING - 1)] = 1'b1;
      node2_id = up_next_id;
      up_next_id++;
      node2_j = 0;
      node2_align = 1'b0;
      build_node2(node2_id, e);
    end else if (node2_id >= 0) begin
      node2_j++;
      if (node2_j == 1024) begin
        node2_id = up_next_id;
        up_next_id++;
        node2_j = 0;
        build_node2(node2_id, e);
      end
    end
    b_drive_id = node2_id;
    b_drive_j = node2_j;
    b_rx = (node2_id >= 0) ? up_wire[node2_id & (RING - 1)][node2_j] : 1'b0;
  endfunction

  function automatic void observe_b(input int e);
    int x;
    int y;
    x = e & (EDGES - 1);
    b_tx_seen[x] = b_tx;
    b_tx_en_seen[x] = b_tx_en;
    if (e < 8 || e < care_from_edge)
      return;
    y = (e - 4) & (EDGES - 1);
    if (e - b_enable_change_edge <= 8)
      return;
    if (b_enable_at[y]) begin
      if (b_tx_en !== 1'b1)
        fail("b_tx_en low while b_enable is set");
      if (dn_care[y] && !dn_over[y]) begin
        if (b_tx !== a_in[y])
          fail($sformatf("b_tx is %b, the a_rx bit of 4 cycles before was %b", b_tx, a_in[y]));
        checks_pass++;
      end
    end
  endfunction

  initial begin : node_b
    forever begin
      int e;
      @(posedge b_clk);
      #1.0;
      e = edge_count;
      b_clock_edges++;
      if ($realtime - last_rise > 1.1 && rst_n)
        fail("b_clk rises without a matching a_clk edge");
      drive_upstream_bit(e);
      @(negedge b_clk);
      observe_b(e);
    end
  end

  // CORE CLOCK
  initial begin : core_clock
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // TDM PEER
  initial begin : tdm_peer_drive
    forever begin
      int k;
      @(posedge tdm_bclk);
      #1.0;
      bclk_edges++;
      bclk_a_edge = edge_count;
      k = (tdm_ref_bclk >= 0) ? ((bclk_edges - tdm_ref_bclk) & 255) : -1;
      if (k == 0) begin
        tdm_drive_id++;
        tdm_drive_start_bclk[tdm_drive_id & (TDM_RING - 1)] = bclk_edges;
      end
      tdm_drive_k = k;
      if (k >= 0 && tdm_drive_id >= 0) begin
        logic [31:0] lane0;
        logic [31:0] lane1;
        lane0 = tdm_word(k >> 5, tdm_drive_id);
        lane1 = tdm_word(8 + (k >> 5), tdm_drive_id);
        tdm_din[0] = lane0[31 - (k & 31)];
        tdm_din[1] = lane1[31 - (k & 31)];
      end else begin
        tdm_din = 2'b00;
      end
    end
  end

  initial begin : tdm_peer_capture
    forever begin
      bit         fsync;
      logic [1:0] data;
      int         virt;
      @(negedge tdm_bclk);
      fsync = tdm_fsync;
      data = tdm_dout;
      virt = a_virt[bclk_a_edge & (EDGES - 1)];
      // Until an extract slot exists, no slot feeds a channel and every frame step pushes a group of zeros.
      if (rst_n && !extract_written) begin
        if (data !== 2'b00)
          fail($sformatf("tdm_dout is %b before any slot extracts to a channel", data));
        checks_tdm_quiet++;
      end
      if (fsync === 1'b1) begin
        // close the frame now ending, as the chip received it
        if (rx_frames > 0) begin
          int slot;
          slot = (rx_frames - 1) & (TDM_RING - 1);
          rx_end_virt[slot] = virt;
          rx_closed[slot] = 1'b1;
          rx_valid[slot] = rx_drive_id[slot] >= 0 && (bclk_edges - rx_start_bclk[slot]) == 256;
        end
        begin
          int slot;
          slot = rx_frames & (TDM_RING - 1);
          rx_start_virt[slot] = virt;
          rx_start_bclk[slot] = bclk_edges;
          rx_closed[slot] = 1'b0;
          rx_valid[slot] = 1'b0;
          rx_drive_id[slot] = (tdm_drive_k == 0 && tdm_drive_id >= 0 &&
                               tdm_drive_start_bclk[tdm_drive_id & (TDM_RING - 1)] == bclk_edges) ? tdm_drive_id : -1;
          rx_frames++;
        end
        if (tdm_drive_k != 0)
          tdm_ref_bclk = bclk_edges;
        // the transmit frame now complete
        if (out_active) begin
          if (out_periods != 256) begin
            if (lock_gain_n >= 0 && (virt >> 10) >= lock_gain_n + 5 && line_resets == 0 && clock_gaps == 0)
              fail($sformatf("TDM frame of %0d bit periods", out_periods));
          end else if (!out_fsync_error) begin
            check_tdm_out(out_start_virt, out_words);
          end
        end
        out_active = 1'b1;
        out_start_virt = virt;
        out_periods = 0;
        out_fsync_error = 1'b0;
      end else if (fsync !== 1'b0 && rst_n) begin
        out_fsync_error = 1'b1;
      end
      if (out_active) begin
        if (out_periods < 256) begin
          out_words[out_periods >> 5] = {out_words[out_periods >> 5][30:0], data[0]};
          out_words[8 + (out_periods >> 5)] = {out_words[8 + (out_periods >> 5)][30:0], data[1]};
        end
        out_periods++;
      end
    end
  end

  // MICROPHONES
  // The period bookkeeping runs on pdm_clk[0]; each pdm_clk pad then drives its own two lines.
  initial begin : microphone_periods
    forever begin
      @(posedge pdm_clk[0]);
      #1.0;
      if (pdm_clk !== 4'hF)
        fail($sformatf("pdm_clk pads differ: %b", pdm_clk));
      if (tdm_fsync === 1'b1) begin
        mic_frame_period = 0;
        mic_noise = mic_noise_request;
        mic_noise_request = 1'b0;
      end else begin
        mic_frame_period = (mic_frame_period + 1) & 63;
      end
      if (mic_period >= 0)
        mic_period++;
      if (mic_period >= vector_frames * 64) begin
        mic_period = -1;
        mic_done = 1'b1;
      end
      if (mic_request && mic_period < 0 && !mic_done && tdm_fsync === 1'b1) begin
        mic_period = 0;
        mic_label = a_virt[edge_count & (EDGES - 1)] >> 10;
        mic_request = 1'b0;
        $display("microphone stream starts with the TDM frame at A bit %0d of superframe %0d",
                 a_virt[edge_count & (EDGES - 1)] & 1023, mic_label);
      end
      if (mic_period >= 0)
        mic_bits = pdm_vector[mic_period][15:0];
      else if (mic_noise)
        mic_bits = 16'(random_word());
      else
        mic_bits = mic_frame_period[0] ? 16'hFFFF : 16'h0000;
      if (tdm_fsync === 1'b1)
        -> tdm_frame_tick;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : gen_microphone
    initial begin
      forever begin
        @(posedge pdm_clk[j]);
        #2.0;
        pdm_data[2 * j] = mic_bits[4 * j];
        pdm_data[2 * j + 1] = mic_bits[4 * j + 2];
        @(negedge pdm_clk[j]);
        #2.0;
        pdm_data[2 * j] = mic_bits[4 * j + 1];
        pdm_data[2 * j + 1] = mic_bits[4 * j + 3];
      end
    end
  end

  // TEST STEPS
  task automatic wait_superframes(input int count);
    repeat (count) @(superframe_tick);
  endtask

  task automatic send(input logic [7:0] target, input int command, input logic [7:0] register, input logic [31:0] data,
                      input bit bad_crc, output int id);
    id = command_tail;
    command_frame[id] = control_frame(target, command, register, data) ^ (bad_crc ? 64'h11 : 64'h0);
    command_decoded[id] = 1'b0;
    command_taken[id] = 1'b0;
    command_expect_response[id] = 1'b0;
    command_response_seen[id] = 1'b0;
    command_value_check[id] = 1'b0;
    command_tail++;
    while (!command_decoded[id])
      @(posedge a_clk);
  endtask

  task automatic command(input logic [7:0] target, input int code, input logic [7:0] register,
                         input logic [31:0] data);
    int id;
    send(target, code, register, data, 1'b0, id);
  endtask

  task automatic write_register(input logic [7:0] register, input logic [31:0] data);
    command(OUR_ADDRESS, CMD_WRITE, register, data);
  endtask

  // Waits for the response of a command; the upstream check compares it with the model.
  task automatic await_response(input int id, output logic [31:0] data);
    data = 32'h0;
    if (!command_expect_response[id]) begin
      fail($sformatf("command %h: the model expects no response", command_frame[id]));
      return;
    end
    for (int wait_count = 0; wait_count < 3200 && !command_response_seen[id]; wait_count++)
      @(posedge a_clk);
    if (!command_response_seen[id])
      fail($sformatf("command %h: no response seen", command_frame[id]));
    else
      data = command_response_observed[id][43:12];
  endtask

  task automatic read_register(input logic [7:0] register, output logic [31:0] data);
    int id;
    send(OUR_ADDRESS, CMD_READ, register, 32'h0, 1'b0, id);
    await_response(id, data);
    checks_register++;
  endtask

  // Reads a register with the first control frame that the node decodes after a disturbance.
  task automatic read_first_locked(input logic [7:0] register, input logic [31:0] value);
    int          id;
    logic [31:0] data;
    for (int tries = 0; tries < 8; tries++) begin
      send(OUR_ADDRESS, CMD_READ, register, 32'h0, 1'b0, id);
      if (command_expect_response[id])
        break;
    end
    await_response(id, data);
    checks_register++;
    if (data !== value)
      fail($sformatf("register %h reads %h after the reset, expected %h", register, data, value));
  endtask

  // The read data is compared when the response arrives, so that the next command need not wait.
  task automatic expect_register(input logic [7:0] register, input logic [31:0] value);
    int id;
    command_value[command_tail] = value;
    send(OUR_ADDRESS, CMD_READ, register, 32'h0, 1'b0, id);
    command_value_check[id] = 1'b1;
    if (!command_expect_response[id])
      fail($sformatf("read of register %h not taken", register));
    checks_register++;
  endtask

  // The reset covers the first sync word, so that the lock model and the chip both start from superframe 1.
  // rst_n is low from time zero, so a two-state run from random initial values sees no falling edge on it. Build
  // such a run with Verilator's --x-initial-edge, because the TDM domain gets no clock edge during the line reset
  // and would otherwise keep its power-up state.
  task automatic reset_chip();
    rst_n = 1'b0;
    #(1000.0);
    rst_n = 1'b1;
    line_reset_end_edge = edge_count + 2;
  endtask

  task automatic wait_lock();
    for (int count = 0; count < 8 && lock_state[0] != LOCKED; count++)
      wait_superframes(1);
    if (lock_state[0] != LOCKED)
      fail("the A side never locked");
    wait_superframes(1);
    if (line_lock !== 1'b1)
      fail("line_lock low after lock");
  endtask

  task automatic discover();
    int          id;
    logic [31:0] data;
    send(OUR_ADDRESS, CMD_DISCOVER, 8'h00, 32'h0, 1'b0, id);
    await_response(id, data);
    checks_register++;
    expect_register(REG_NODE, 32'h0000_0101);
  endtask

  // Enables B with the node below sending its upstream superframe from A bit offset on.
  task automatic enable_b(input int offset, input int code, input int count);
    node2_offset = offset;
    node2_code = code;
    node2_count = count;
    write_register(REG_CONTROL, 32'h1);
    wait_superframes(1);
    node2_on = 1'b1;
    node2_align = 1'b1;
    wait_superframes(1);
  endtask

  // Upstream bit 16 must not fall within two line cycles of the response deadline, eight cycles after bit 79.
  task automatic move_node2(input int offset);
    if (offset + 16 >= 79 + 6 && offset + 16 <= 79 + 14)
      fail("bench: upstream offset too close to the response deadline");
    node2_offset = offset;
    node2_align = 1'b1;
  endtask

  task automatic slot_entry(input int direction, input int k, input int action, input int channel);
    write_register((direction == 0 ? REG_DN_SLOT : REG_UP_SLOT) + 8'(k), (32'(channel) << 8) | 32'(action));
  endtask

  // Waits until the divider has settled and starts the microphone vectors at the next TDM frame.
  task automatic start_microphones();
    while (lock_gain_n < 0 || drive_n < lock_gain_n + 5)
      wait_superframes(1);
    mic_request = 1'b1;
    while (mic_request)
      wait_superframes(1);
  endtask

  task automatic finish_microphones();
    while (mic_label < 0 || drive_n < mic_label + vector_frames + 5)
      wait_superframes(1);
  endtask

  // Suppresses a number of a_clk rising edges; returns after the first edge that follows them.
  task automatic stop_line_clock(input int periods);
    @(posedge a_clk);
    line_stop = periods;
    wait (line_stop == 0);
    @(posedge a_clk);
    #2.0;
  endtask

  // Spot check while the line clock is stopped past the line reset threshold.
  task automatic expect_line_idle();
    if (a_tx !== 1'b0 || a_tx_en !== 1'b0 || b_tx !== 1'b0 || b_tx_en !== 1'b0 || line_lock !== 1'b0)
      fail($sformatf("line reset: a_tx %b a_tx_en %b b_tx %b b_tx_en %b line_lock %b, all must be low", a_tx, a_tx_en,
                     b_tx, b_tx_en, line_lock));
    checks_misc++;
  endtask

  task automatic read_mac_cycles(output logic [31:0] cycles);
    read_register(REG_MAC_CYCLES, cycles);
    if (cycles < 1040 || cycles > 2771)
      fail($sformatf("MAC_CYCLES %0d outside 1,040 tap cycles to 2,771 core cycles a frame", cycles));
  endtask

  task automatic expect_status();
    logic [31:0] data;
    read_register(REG_STATUS, data);
  endtask

  // TESTS
  task automatic configure_common(input int offset);
    wait_lock();
    discover();
    main_dn_code = 4;
    main_dn_count = 16;
    enable_b(offset, 4, 16);
    write_register(REG_DN_FORMAT, 32'h0000_0410);
    write_register(REG_UP_FORMAT, 32'h0000_0410);
  endtask

  // superframes of the workload's last table writes, for its minimum numbers of checks
  int workload_up_insert_n = -1;
  int workload_dn_insert_n = -1;
  int workload_extract_n = -1;

  // microphone checks of the superframe that carries the burst's samples
  int burst_label = -1;
  int checks_burst_mic = 0;

  task automatic test_workload();
    logic [31:0] cycles;
    int          frame_edge;
    int          rotation_edge;
    wait_lock();
    discover();
    main_dn_code = 4;
    main_dn_count = 32;
    enable_b(400, 4, 32);
    write_register(REG_DN_FORMAT, 32'h0000_0420);
    write_register(REG_UP_FORMAT, 32'h0000_0420);
    for (int k = 0; k < 16; k++)
      slot_entry(1, k, INSERT, k);
    workload_up_insert_n = drive_n;
    for (int k = 16; k < 32; k++)
      slot_entry(0, k, INSERT, k);
    workload_dn_insert_n = drive_n;
    // The stream starts this late so that its 40 frames outlast the last table write below by a few frames.
    start_microphones();
    for (int k = 0; k < 16; k++)
      slot_entry(0, k, EXTRACT, k);
    workload_extract_n = drive_n;
    for (int k = 16; k < 24; k++)
      slot_entry(1, k, EXTRACT, k - 8);
    for (int k = 24; k < 32; k++)
      slot_entry(1, k, EXTRACT, k);

    // PEAK WINDOW
    // The last entry is used on the line side from the next superframe, and its words reach the TDM port two
    // superframes later. The window then runs in whole TDM frames to the end of the microphone stream.
    wait_superframes(3);
    @(tdm_frame_tick);
    if (mic_done || mic_period < 0)
      fail("bench: the microphone stream is not running when every slot is in use");
    $display("FIGURE peak_start_ns %0d", longint'($realtime));

    // BURST
    // The first busy period of the window computes quarter 3 of the frame that has just ended, timed from that
    // frame's end by the specification's pass timing. Its samples go out in the superframe four after the
    // frame's start.
    frame_edge = edge_count;
    rotation_edge = frame_edge + 7;
    while ((rotation_edge - line_reset_end_edge) % 16 != 0)
      rotation_edge++;
    burst_label = (a_virt[frame_edge & (EDGES - 1)] >> 10) - 1 + 4;
    repeat (rotation_edge + 18 - frame_edge)
      @(posedge a_clk);
    repeat (6)
      @(posedge core_clk);
    $display("FIGURE burst_start_ns %0d", longint'($realtime));
    repeat (269 + 2 + 517)
      @(posedge core_clk);
    $display("FIGURE burst_end_ns %0d", longint'($realtime));

    wait (mic_done);
    $display("FIGURE peak_end_ns %0d", longint'($realtime));
    finish_microphones();
    require("microphone samples of the burst", checks_burst_mic, 16);
    read_mac_cycles(cycles);
    $display("FIGURE mac_cycles %0d", cycles);
    expect_register(REG_SLOT_ERRORS, 32'h0);
    expect_register(REG_CONTROL_ERRORS, 32'h0);
    expect_status();
  endtask

  task automatic test_discovery();
    int          id;
    wait_lock();
    discover();
    // a second discover is for the next node, not for us
    command(8'd5, CMD_DISCOVER, 8'h00, 32'h0);
    wait_superframes(2);
    expect_register(REG_NODE, 32'h0000_0101);
    main_dn_code = 4;
    main_dn_count = 8;
    // B enabled with bits outside the field; the acknowledge waits for B lock and the next response replaces it
    node2_offset = 150;
    node2_code = 2;
    node2_count = 8;
    write_register(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_NODE, 32'h0000_0101);
    node2_on = 1'b1;
    node2_align = 1'b1;
    wait_superframes(3);
    command(BROADCAST, CMD_READ, REG_NODE, 32'h0);
    command(NODE2_ADDRESS, CMD_DISCOVER, 8'h00, 32'h0);
    command(NODE2_ADDRESS, CMD_READ, REG_CONTROL, 32'h0);
    command(OUR_ADDRESS, CMD_NOP, 8'h00, 32'h0);
    // formats with bits outside the fields
    write_register(REG_DN_FORMAT, 32'hFFFF_F408);
    expect_register(REG_DN_FORMAT, 32'h0000_0408);
    write_register(REG_UP_FORMAT, 32'h0000_0208);
    expect_register(REG_UP_FORMAT, 32'h0000_0208);
    expect_register(REG_CONTROL, 32'h1);
    // slot table writes during traffic
    slot_entry(0, 3, INSERT, 21);
    expect_register(REG_DN_SLOT + 8'd3, 32'h0000_1502);
    write_register(REG_DN_SLOT + 8'd1, 32'hFFFF_E301);
    expect_register(REG_DN_SLOT + 8'd1, 32'h0000_0301);
    slot_entry(1, 2, INSERT, 25);
    slot_entry(1, 5, EXTRACT, 7);
    slot_entry(0, 6, INSERT, 2);
    // broadcast write: taken, no response
    command(BROADCAST, CMD_WRITE, REG_UP_SLOT + 8'd6, 32'h0000_1102);
    expect_register(REG_UP_SLOT + 8'd6, 32'h0000_1102);
    // refused commands
    command(OUR_ADDRESS, CMD_WRITE, REG_NODE, 32'h55);
    command(OUR_ADDRESS, CMD_WRITE, REG_STATUS, 32'h1);
    command(OUR_ADDRESS, CMD_WRITE, REG_MAC_CYCLES, 32'h1);
    command(OUR_ADDRESS, CMD_READ, 8'h08, 32'h0);
    command(OUR_ADDRESS, CMD_WRITE, 8'h20, 32'h0);
    command(OUR_ADDRESS, CMD_READ, 8'h80, 32'h0);
    command(OUR_ADDRESS, 7, REG_CONTROL, 32'h0);
    command(OUR_ADDRESS, 15, 8'hFF, 32'h0);
    expect_register(REG_NODE, 32'h0000_0101);
    // control frames with a bad CRC are ignored and counted
    send(OUR_ADDRESS, CMD_WRITE, REG_DN_SLOT + 8'd4, 32'h0000_0002, 1'b1, id);
    send(OUR_ADDRESS, CMD_READ, REG_NODE, 32'h0, 1'b1, id);
    expect_register(REG_DN_SLOT + 8'd4, 32'h0);
    expect_register(REG_CONTROL_ERRORS, 32'h2);
    write_register(REG_CONTROL_ERRORS, 32'h0);
    expect_register(REG_CONTROL_ERRORS, 32'h0);
    expect_register(REG_SLOT_ERRORS, 32'h0);
    expect_status();
    // a table change back to pass, and a wider downstream format
    slot_entry(0, 3, PASS, 0);
    write_register(REG_DN_FORMAT, 32'h0000_040A);
    slot_entry(0, 9, INSERT, 30);
    wait_superframes(6);
    expect_register(REG_UP_SLOT + 8'd5, 32'h0000_0701);
  endtask

  task automatic test_last_node();
    wait_lock();
    discover();
    main_dn_code = 6;
    main_dn_count = 8;
    // 32-bit upstream slots: slots 26 to 31 do not fit and pass unchanged
    write_register(REG_UP_FORMAT, 32'h0000_0720);
    write_register(REG_DN_FORMAT, 32'h0000_0608);
    slot_entry(1, 25, INSERT, 21);
    for (int k = 0; k < 4; k++)
      slot_entry(1, k, INSERT, 16 + k);
    for (int k = 4; k < 8; k++)
      slot_entry(1, k, INSERT, k - 4);
    slot_entry(1, 8, EXTRACT, 2);
    slot_entry(1, 31, INSERT, 20);
    slot_entry(0, 0, EXTRACT, 0);
    slot_entry(0, 1, INSERT, 20);
    wait_superframes(6);
    expect_register(REG_CONTROL, 32'h0);
    expect_status();
  endtask

  task automatic test_offsets();
    wait_lock();
    discover();
    main_dn_code = 4;
    main_dn_count = 8;
    enable_b(150, 4, 32);
    write_register(REG_UP_FORMAT, 32'h0000_0420);
    write_register(REG_DN_FORMAT, 32'h0000_0408);
    for (int k = 0; k < 2; k++) begin
      slot_entry(1, k, INSERT, 16 + k);
      slot_entry(1, 30 + k, INSERT, 30 + k);
      slot_entry(1, 2 + k, EXTRACT, k);
      slot_entry(1, 28 + k, EXTRACT, 14 + k);
    end
    slot_entry(0, 0, INSERT, 16);
    slot_entry(0, 1, EXTRACT, 20);
    wait_superframes(5);
    move_node2(900);
    wait_superframes(10);
    expect_status();
    move_node2(1000);
    wait_superframes(10);
    expect_status();
    // Upstream bit 16 five line cycles after control bit 79: each response waits for the next superframe. The
    // commands go every other superframe, so that no response is decoded while another waits.
    move_node2(68);
    wait_superframes(9);
    expect_register(REG_UP_FORMAT, 32'h0000_0420);
    wait_superframes(1);
    expect_register(REG_UP_SLOT + 8'd30, 32'h0000_1E02);
    wait_superframes(1);
    command(OUR_ADDRESS, CMD_WRITE, 8'h10, 32'h0);
    wait_superframes(3);
  endtask

  // Chip reset in the middle of traffic. Every register and both domains start again as after power-on, so the
  // register model, the lock models and the superframes in flight start again with them.
  task automatic chip_reset(input int position);
    int e;
    while ((a_drive_virt & 1023) != position)
      @(posedge a_clk);
    rst_n = 1'b0;
    e = edge_count;
    reg_node_address = 8'h00;
    reg_discovered = 1'b0;
    reg_control = 32'h0;
    reg_dn_format = 32'h0;
    reg_up_format = 32'h0;
    for (int k = 0; k < 32; k++) begin
      reg_dn_slot[k] = 32'h0;
      reg_up_slot[k] = 32'h0;
      for (int direction = 0; direction < 2; direction++) begin
        entry_write_n[direction][k] = -100;
        entry_old[direction][k] = 32'h0;
      end
    end
    control_errors = 0;
    slot_error_clear_edge = e;
    last_up_write_edge = e;
    extract_written = 1'b0;
    if (response_pending && response_pending_command >= 0)
      command_expect_response[response_pending_command] = 1'b0;
    response_pending = 1'b0;
    core_reset_event(drive_n, e);
    line_resets++;
    lock_gain_n = -1;
    disturb_from_n = drive_n;
    disturb_until_n = 1 << 30;
    care_from_edge = e + 90;
    // the superframes in flight are cut
    dn_skip[drive_n & (RING - 1)] = 1'b1;
    dn_b_enable[drive_n & (RING - 1)] = 1'b0;
    current_b_enable = 1'b0;
    b_enable_change_edge = e;
    for (int r = 0; r < RING; r++)
      if (up_tag[r] >= 0 && up_start_edge[r] >= 0 && up_start_edge[r] + 1023 >= e)
        up_skip[r] = 1'b1;
    node2_on = 1'b0;
    #(1000.0);
    rst_n = 1'b1;
  endtask

  task automatic test_chip_reset();
    int id;
    int tdm_out_before;
    int extracted_before;
    configure_common(300);
    slot_entry(0, 0, INSERT, 16);
    slot_entry(0, 1, EXTRACT, 1);
    slot_entry(1, 0, INSERT, 18);
    slot_entry(1, 1, EXTRACT, 3);
    slot_entry(1, 2, EXTRACT, 9);
    write_register(REG_CONTROL_ERRORS, 32'h0);
    wait_superframes(6);
    chip_reset(300);
    wait_lock();
    disturb_until_n = lock_gain_n + 4;
    // an undiscovered node takes no command for its old address
    send(OUR_ADDRESS, CMD_READ, REG_NODE, 32'h0, 1'b0, id);
    if (command_expect_response[id])
      fail("bench: the register model kept its node address over a chip reset");
    discover();
    expect_register(REG_CONTROL, 32'h0);
    expect_register(REG_DN_FORMAT, 32'h0);
    expect_register(REG_DN_SLOT + 8'd1, 32'h0);
    expect_register(REG_UP_SLOT + 8'd2, 32'h0);
    // then 28-bit downstream slots, of which 29 fit, so slot 30 passes unchanged
    main_dn_code = 5;
    main_dn_count = 32;
    enable_b(300, 4, 16);
    write_register(REG_DN_FORMAT, 32'h0000_0520);
    write_register(REG_UP_FORMAT, 32'h0000_0410);
    slot_entry(0, 2, INSERT, 17);
    slot_entry(0, 30, INSERT, 18);
    slot_entry(1, 3, INSERT, 19);
    slot_entry(0, 4, EXTRACT, 5);
    slot_entry(0, 28, EXTRACT, 6);
    slot_entry(1, 5, EXTRACT, 12);
    tdm_out_before = checks_tdm_out;
    extracted_before = checks_extract_nonzero;
    wait_superframes(8);
    expect_status();
    if (checks_tdm_out - tdm_out_before < 6 || checks_extract_nonzero - extracted_before < 12)
      fail($sformatf("chip reset: %0d TDM frames with %0d extracted words checked after the new table",
                     checks_tdm_out - tdm_out_before, checks_extract_nonzero - extracted_before));

    // SECOND RESET IN A TAKE
    // A bit 494 lies in TDM bit period 251, when the port has taken 11 words of the transmit group, so the reset
    // finds both FIFO pointers in the middle of a group. The Gray read pointer must start again from zero.
    chip_reset(494);
    wait_lock();
    disturb_until_n = lock_gain_n + 4;
    discover();
    main_dn_code = 4;
    main_dn_count = 16;
    enable_b(300, 4, 16);
    write_register(REG_DN_FORMAT, 32'h0000_0410);
    write_register(REG_UP_FORMAT, 32'h0000_0410);
    slot_entry(0, 3, EXTRACT, 2);
    slot_entry(1, 6, EXTRACT, 11);
    tdm_out_before = checks_tdm_out;
    extracted_before = checks_extract_nonzero;
    wait_superframes(6);
    if (checks_tdm_out - tdm_out_before < 4 || checks_extract_nonzero - extracted_before < 4)
      fail($sformatf("second chip reset: %0d TDM frames with %0d extracted words checked after the new table",
                     checks_tdm_out - tdm_out_before, checks_extract_nonzero - extracted_before));
  endtask

  task automatic test_line_reset();
    int id;
    configure_common(300);
    slot_entry(0, 0, INSERT, 16);
    slot_entry(0, 1, EXTRACT, 1);
    slot_entry(1, 0, INSERT, 18);
    slot_entry(1, 1, EXTRACT, 3);
    slot_entry(1, 2, INSERT, 0);
    wait_superframes(4);
    while ((a_drive_virt & 1023) != 500)
      @(posedge a_clk);
    disturb_from_n = drive_n;
    fork
      stop_line_clock(40);
      begin
        #(90.0 * core_period);
        expect_line_idle();
      end
    join
    // the control frame of the first superframe after the reset finds no lock and is ignored
    send(OUR_ADDRESS, CMD_WRITE, REG_DN_SLOT + 8'd5, 32'h2, 1'b0, id);
    if (command_taken[id] || command_expect_response[id])
      fail("bench: the lock model took a control frame in the first superframe after a line reset");
    // then the first control frame that finds lock
    read_first_locked(REG_DN_SLOT + 8'd5, 32'h0);
    disturb_until_n = lock_gain_n + 4;
    expect_register(REG_DN_SLOT + 8'd0, 32'h0000_1002);
    expect_register(REG_UP_SLOT + 8'd1, 32'h0000_0301);
    expect_register(REG_NODE, 32'h0000_0101);
    expect_register(REG_CONTROL, 32'h1);
    expect_register(REG_DN_FORMAT, 32'h0000_0410);
    wait_superframes(6);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int          id;
    configure_common(200);
    for (int k = 0; k < 2; k++) begin
      slot_entry(0, k, INSERT, 16 + k);
      slot_entry(0, 14 + k, EXTRACT, k);
      slot_entry(1, k, INSERT, 20 + k);
      slot_entry(1, 14 + k, EXTRACT, 4 + k);
    end
    slot_entry(0, 8, INSERT, 0);
    wait_superframes(3);
    // reset, then an access in the next control frame
    send(OUR_ADDRESS, CMD_CORE_RESET, 8'h00, 32'h0, 1'b0, id);
    expect_status();
    if (!command_response_seen[id])
      fail("core reset: no acknowledge");
    wait_superframes(5);
    // resets in two consecutive superframes, then an access to the core side
    command(OUR_ADDRESS, CMD_CORE_RESET, 8'h00, 32'h0);
    command(OUR_ADDRESS, CMD_CORE_RESET, 8'h00, 32'h0);
    read_register(REG_MAC_CYCLES, data);
    if (data > 2771)
      fail($sformatf("MAC_CYCLES %0d after a core reset", data));
    wait_superframes(5);
    // broadcast reset with the upstream superframe arriving late in the A frame
    move_node2(950);
    wait_superframes(7);
    command(BROADCAST, CMD_CORE_RESET, 8'h00, 32'h0);
    wait_superframes(5);
    read_mac_cycles(data);
  endtask

  task automatic test_clock_gap();
    configure_common(400);
    slot_entry(0, 0, INSERT, 16);
    slot_entry(0, 1, EXTRACT, 1);
    slot_entry(1, 0, INSERT, 18);
    slot_entry(1, 1, EXTRACT, 3);
    wait_superframes(4);
    while ((a_drive_virt & 1023) != 300)
      @(posedge a_clk);
    disturb_from_n = drive_n;
    stop_line_clock(7);
    @(negedge a_clk);
    if (line_lock !== 1'b0)
      fail("line_lock still high after a line clock gap");
    read_first_locked(REG_DN_SLOT + 8'd1, 32'h0000_0101);
    disturb_until_n = lock_gain_n + 4;
    wait_superframes(6);
    // a gap just over eight core cycles
    while ((a_drive_virt & 1023) != 700)
      @(posedge a_clk);
    disturb_from_n = drive_n;
    disturb_until_n = 1 << 30;
    stop_line_clock(3);
    read_first_locked(REG_UP_SLOT + 8'd1, 32'h0000_0301);
    disturb_until_n = lock_gain_n + 4;
    wait_superframes(7);
  endtask

  task automatic test_sync_errors();
    configure_common(300);
    main_dn_code = 4;
    slot_entry(0, 0, INSERT, 16);
    slot_entry(0, 1, EXTRACT, 1);
    slot_entry(1, 0, INSERT, 18);
    slot_entry(1, 1, EXTRACT, 3);
    wait_superframes(3);
    for (int misses = 1; misses <= 3; misses += 2) begin
      dn_sync_misses = misses;
      wait_superframes(misses + 2);
      if (line_lock !== 1'b1 || lock_state[0] != LOCKED)
        fail($sformatf("lock lost after %0d missed sync words", misses));
    end
    // false sync pattern inside a pass slot
    dn_false_sync_slot = 5;
    wait_superframes(2);
    dn_false_sync_slot = 9;
    wait_superframes(2);
    if (lock_state[0] != LOCKED)
      fail("bench: the lock model lost lock on a false sync word");
    // four misses drop lock
    disturb_from_n = drive_n + 1;
    disturb_until_n = 1 << 30;
    dn_sync_misses = 4;
    wait_superframes(3);
    // A false sync word in the fourth of them is found by the search and fails its check a superframe later.
    dn_false_sync_slot = 5;
    wait_superframes(2);
    if (lock_state[0] == LOCKED)
      fail("bench: the lock model held lock through four missed sync words");
    while (lock_gain_n < 0)
      wait_superframes(1);
    disturb_until_n = lock_gain_n + 4;
    wait_superframes(2);
    // the upstream side drops and regains its own lock
    node2_sync_misses = 4;
    wait_superframes(7);
    expect_status();
    wait_superframes(2);
  endtask

  task automatic test_crc_errors();
    configure_common(250);
    main_dn_code = 2;
    node2_code = 7;
    main_dn_count = 8;
    node2_count = 8;
    write_register(REG_DN_FORMAT, 32'h0000_0208);
    write_register(REG_UP_FORMAT, 32'h0000_0708);
    for (int k = 0; k < 4; k++) begin
      slot_entry(0, k, EXTRACT, k);
      slot_entry(1, k, EXTRACT, 4 + k);
    end
    slot_entry(0, 4, INSERT, 16);
    slot_entry(1, 4, INSERT, 17);
    wait_superframes(5);
    dn_crc_flip_next = 32'h0000_0032;
    wait_superframes(1);
    dn_crc_flip_next = 32'h0000_0009;
    node2_crc_flip_next = 32'h0000_0004;
    wait_superframes(5);
    expect_register(REG_SLOT_ERRORS, 32'h4);
    write_register(REG_SLOT_ERRORS, 32'h0);
    expect_register(REG_SLOT_ERRORS, 32'h0);
    wait_superframes(1);
  endtask

  // BIST PINS
  // Each check looks at the pins 2 ns after a rising a_clk edge, when the line side's flops have settled.
  task automatic hold_bist_pins(input int count, input logic done, input logic failed, input string when);
    for (int edge_index = 1; edge_index <= count; edge_index++) begin
      @(posedge a_clk);
      #2.0;
      if (bist_done !== done || bist_fail !== failed) begin
        fail($sformatf("%s: bist_done %b and bist_fail %b at a_clk edge %0d, expected %b and %b", when, bist_done,
                       bist_fail, edge_index, done, failed));
        return;
      end
    end
    checks_misc++;
  endtask

  // Counts rising a_clk edges until one pin reaches a value while the other holds its own; 0 if it does not.
  task automatic await_bist_pin(input bit watch_fail, input logic value, input logic other, input int limit,
                                input string when, output int edges);
    string watched_name;
    string held_name;
    logic  watched;
    logic  held;
    watched_name = watch_fail ? "bist_fail" : "bist_done";
    held_name = watch_fail ? "bist_done" : "bist_fail";
    for (edges = 1; edges <= limit; edges++) begin
      @(posedge a_clk);
      #2.0;
      watched = watch_fail ? bist_fail : bist_done;
      held = watch_fail ? bist_done : bist_fail;
      if (held !== other) begin
        fail($sformatf("%s: %s is %b at a_clk edge %0d, expected %b", when, held_name, held, edges, other));
        edges = 0;
        return;
      end
      if (watched === value) begin
        checks_misc++;
        return;
      end
    end
    fail($sformatf("%s: %s not %b within %0d a_clk edges", when, watched_name, value, limit));
    edges = 0;
  endtask

  // Stops a_clk for 40 line periods at an A bit, past the line reset threshold. The node below counts a_clk edges,
  // so each stop moves its superframe 40 A bits later. The upstream insert slots of test=bist end at A bit 828,
  // then 868 and 908 after the first two stops, and a slot cut by the reset would go out with a bad CRC.
  task automatic line_reset_after_bist(input int position);
    while ((a_drive_virt & 1023) != position)
      @(posedge a_clk);
    fork
      stop_line_clock(40);
      begin
        #(90.0 * core_period);
        expect_line_idle();
        if (bist_done !== 1'b0 || bist_fail !== 1'b0)
          fail($sformatf("line reset: bist_done %b and bist_fail %b, both must be low", bist_done, bist_fail));
      end
    join
    bist_expected = 1'b0;
    bist_done_change_edge = edge_count;
    bist_fail_change_edge = edge_count;
  endtask

  task automatic test_bist();
    int  edges;
    int  returned;
    int  width;
    int  last_bit;
    int  target_n;
    int  sample_edge;
    real h0_time;

    // ABORT AND RESTART
    // The core side is done about 950 a_clk edges after rst_n rises, so 1,500 edges after it the line side is
    // running. It stops, and when bist_en rises again the line side alone starts over: bist_done rises on the
    // 2,569th a_clk edge, counted from the first that samples bist_en. Both sides again would take about 950
    // edges more.
    while (edge_count < line_reset_end_edge + 1500)
      @(posedge a_clk);
    @(negedge a_clk);
    bist_en = 1'b0;
    hold_bist_pins(250, 1'b0, 1'b0, "bist_en low while the line side runs");
    @(negedge a_clk);
    bist_en = 1'b1;
    await_bist_pin(1'b0, 1'b1, 1'b0, 4000, "BIST started again", edges);
    bist_done_change_edge = edge_count;
    bist_expected = 1'b1;
    $display("BIST done %0d a_clk edges after bist_en rose again, bist_fail %b", edges, bist_fail);
    if (edges != 2569)
      fail($sformatf("bist_done rose %0d a_clk edges after bist_en rose again, the line side alone takes 2,569",
                     edges));

    // BIST is held until the divider has settled. The microphones send noise for one TDM frame, and bist_en
    // falls at A bit 740 of the next superframe, after the next frame began at A bit 512 and shortly before its
    // quarter 0 ends at A bit 768. That frame's samples are not zero and must be discarded, so the stream that
    // starts with the frame after it meets histories that hold only its own samples.
    wait_lock();
    while (drive_n < lock_gain_n + 5)
      wait_superframes(1);
    mic_noise_request = 1'b1;
    wait_superframes(1);
    while ((a_drive_virt & 1023) != 740)
      @(posedge a_clk);
    if (mic_noise || mic_noise_request)
      fail("bench: microphone noise still on when BIST ends");
    bist_en = 1'b0;
    bist_until_n = drive_n + 2;
    mic_request = 1'b1;
    while (mic_request)
      wait_superframes(1);
    if (mic_label != bist_until_n - 1)
      fail($sformatf("bench: microphone stream starts in superframe %0d, BIST ended in %0d", mic_label,
                     bist_until_n - 2));
    discover();
    main_dn_code = 4;
    main_dn_count = 8;
    enable_b(300, 4, 16);
    write_register(REG_UP_FORMAT, 32'h0000_0410);
    for (int k = 0; k < 16; k++)
      slot_entry(1, k, INSERT, k);
    finish_microphones();
    expect_status();
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail("bist_done and bist_fail must hold until reset");

    // AFTER BIST
    // bist_en stops the core's frame steps, and the resets below follow each other closely, so up to the last
    // step the bench checks no TDM word, and an inserted word only for the zero sent while bist_en is high.
    disturb_from_n = drive_n;
    disturb_until_n = 1 << 30;
    write_register(REG_DN_FORMAT, 32'h0000_0408);
    bist_en = 1'b1;
    hold_bist_pins(2048, 1'b1, 1'b0, "bist_en raised again after bist_done");

    // core reset with bist_en high and every slot at pass
    command(OUR_ADDRESS, CMD_CORE_RESET, 8'h00, 32'h0);
    hold_bist_pins(1200, 1'b1, 1'b0, "core reset with bist_en high");

    // The same with four extract slots. The line side holds its port of the slot buffers while bist_en is high,
    // so the core side's run on port B passes.
    for (int k = 0; k < 4; k++)
      slot_entry(0, k, EXTRACT, k);
    command(OUR_ADDRESS, CMD_CORE_RESET, 8'h00, 32'h0);
    hold_bist_pins(1200, 1'b1, 1'b0, "core reset with bist_en high and extract slots");
    expect_status();

    // Line reset with bist_en high: the line side runs again once the line reset and the core side's done have
    // passed their synchronizers, so bist_done rises on the 2,573rd a_clk edge. The core side's flag is low.
    line_reset_after_bist(900);
    await_bist_pin(1'b0, 1'b1, 1'b0, 3000, "line reset with bist_en high", edges);
    returned = 1 + edges;
    bist_expected = 1'b1;
    bist_done_change_edge = edge_count;
    $display("bist_done rose again %0d a_clk edges after a_clk returned", returned);
    if (returned != 2573)
      fail($sformatf("bist_done rose %0d a_clk edges after a_clk returned, expected 2,573", returned));
    read_first_locked(REG_NODE, 32'h0000_0101);

    // core reset with bist_en low: bist_done holds
    bist_en = 1'b0;
    command(OUR_ADDRESS, CMD_CORE_RESET, 8'h00, 32'h0);
    hold_bist_pins(1200, 1'b1, 1'b0, "core reset after BIST with bist_en low");

    // line reset with bist_en low: bist_done stays low for longer than the line side's run
    line_reset_after_bist(900);
    hold_bist_pins(3000, 1'b0, 1'b0, "line reset after BIST with bist_en low");
    read_first_locked(REG_NODE, 32'h0000_0101);

    // SLOTS THROUGH BIST
    // bist_en rises once more with the extract slots in use and a downstream insert slot fed from TDM channel 0.
    // The core reset above cleared the core side's done, so both sides run. Inserted slots carry zero while
    // bist_en is high, and the extracted words are dropped, so TDM carries the rows that the March test left at
    // zero. bist_en falls in superframe m at A bit 400, after those slots, and the core first steps in m + 1. Row
    // m + 1 is the first that the line side writes after the hold, and the core reads it at its step m + 3.
    // Inserted superframes up to m + 3 may still be zero, and from m + 4 on they carry the core's words.
    while (drive_n < lock_gain_n + 5)
      wait_superframes(1);
    disturb_until_n = drive_n;
    slot_entry(0, 4, INSERT, 16);
    wait_superframes(1);
    while ((a_drive_virt & 1023) != 600)
      @(posedge a_clk);
    bist_en = 1'b1;
    held_from_n = drive_n + 1;
    held_until_n = 1 << 30;
    dropped_from_n = drive_n + 1;
    dropped_until_n = 1 << 30;
    await_bist_pin(1'b0, 1'b1, 1'b0, 4000, "BIST with slots in use", edges);
    bist_expected = 1'b1;
    bist_done_change_edge = edge_count;
    wait_superframes(2);
    while ((a_drive_virt & 1023) != 400)
      @(posedge a_clk);
    bist_en = 1'b0;
    held_until_n = drive_n + 3;
    dropped_until_n = drive_n + 2;
    resumed_n = drive_n + 3;
    insert_resumed_n = drive_n + 4;
    wait_superframes(5);
    hold_bist_pins(1, 1'b1, 1'b0, "after BIST with slots in use");

    // BIST_EN FALLING IN THE LINE SIDE'S RUN
    // From here the bench checks only the BIST pins and the zero inserted while bist_en is high. bist_en is raised
    // before the line reset so that the upstream slot cut by the reset carries zero. The reset clears the line
    // side's result, and the line side alone runs again once a_clk returns in superframe p. bist_en falls just
    // before the A index steps in superframe p + 3. The core's frame step then reads the extract row on port B
    // while the line controller runs on up to the third a_clk edge after the fall, an overlap that the
    // specification allows. bist_done must stay low, and bist_fail too, since a port B read does not disturb the
    // March on port A.
    while ((a_drive_virt & 1023) != 700)
      @(posedge a_clk);
    disturb_from_n = drive_n;
    disturb_until_n = 1 << 30;
    bist_en = 1'b1;
    target_n = drive_n + 3;
    line_reset_after_bist(960);
    if (entry_action(reg_dn_slot[0][12:0]) != EXTRACT)
      fail("bench: downstream slot 0 is not an extract slot when bist_en falls in the line side's run");
    while (a_drive_virt != target_n * 1024 + 1)
      @(posedge a_clk);
    if (lock_state[0] != LOCKED)
      fail("bench: the A side is not locked when bist_en falls in the line side's run");
    #2.0;
    bist_en = 1'b0;
    hold_bist_pins(300, 1'b0, 1'b0, "bist_en fell in the line side's run with an extract slot");

    // WRITE IN FLIGHT AT THE HOLD
    // The core reset clears the core side's done, so both sides run. The line side's fail flag keeps what it saw
    // in the step above, so this run's bist_fail covers that step as well.
    // The line port registers the write of extract slot 0 three edges after the edge that samples the slot's last
    // CRC bit. bist_en is raised so that this edge is H0, and the a_clk period after H0 is 55 ns, under the gap
    // detector's eight core cycles. The write reaches port A on H1, 55 ns after H0, when the core side's first
    // March element has written only address 0, so the write must go to row 0. The A index counts superframe
    // starts from rst_n, and a line reset's release stands in for the start that it cut, so superframe s uses
    // row s mod 8. The lock model keeps lock over the long period, so line_lock must stay high.
    command(OUR_ADDRESS, CMD_CORE_RESET, 8'h00, 32'h0);
    target_n = (drive_n + 8) & ~7;
    width = slot_width(int'(reg_dn_format[10:8]));
    last_bit = slot_begin(0, width) + width + 3;
    while (a_drive_virt != target_n * 1024 + last_bit + 1)
      @(posedge a_clk);
    if (lock_state[0] != LOCKED || entry_action(dn_entry[target_n & (RING - 1)][0]) != EXTRACT)
      fail("bench: no locked extract slot 0 for the write in flight at the hold");
    if (get_bits(dn_plain[target_n & (RING - 1)], slot_begin(0, width), width) == 64'h0)
      fail("bench: the word of the write in flight at the hold is zero, as the March background");
    sample_edge = edge_count - 1;
    @(negedge a_clk);
    bist_en = 1'b1;
    @(posedge a_clk);
    @(posedge a_clk);
    h0_time = $realtime;
    line_stretch = 55.0 - LINE_PERIOD;
    if (hold_rise_edge[holds - 1] != sample_edge + 2)
      fail($sformatf("bench: bist_en first sampled high on edge %0d, the write is registered on edge %0d",
                     hold_rise_edge[holds - 1], sample_edge + 3));
    @(posedge a_clk);
    $display("write in flight at the hold: superframe %0d, H0 at %0.1f ns, H1 %0.2f ns later", target_n, h0_time,
             $realtime - h0_time);
    if ($realtime - h0_time < 54.9 || $realtime - h0_time > 55.1)
      fail($sformatf("bench: a_clk period after H0 is %0.2f ns, expected 55", $realtime - h0_time));
    await_bist_pin(1'b0, 1'b1, 1'b0, 4000, "write in flight at the hold", edges);
    if (edges > 0) begin
      bist_expected = 1'b1;
      bist_done_change_edge = edge_count;
      $display("bist_done rose %0d a_clk edges after H0 with a write in flight", edges + 1);
    end

    // RST_N WITH A_CLK STOPPED
    // rst_n resets port_a_idle, so after a chip reset while a_clk is stopped the core side waits for a_clk before
    // it starts (specification, Resets and a stopped a_clk during BIST). a_clk stops for 1,500 line periods
    // (30.5 us), and rst_n is low for 1 us from 90 core cycles into the stop; a core side that started at once
    // would be done 19.3 us after rst_n rises, before a_clk returns. When a_clk returns both sides run, the core
    // side first, so bist_done rises about 3,523 a_clk edges after a_clk returns, as after power-on, where the
    // line side alone would take 2,573. The bound allows four edges either way for the phase of the two clocks.
    fork
      stop_line_clock(1500);
      begin
        #(90.0 * core_period);
        chip_reset(a_drive_virt & 1023);
        bist_expected = 1'b0;
        bist_fail_expected = 1'b0;
        bist_done_change_edge = edge_count;
        bist_fail_change_edge = edge_count;
        if (bist_done !== 1'b0 || bist_fail !== 1'b0)
          fail($sformatf("rst_n with a_clk stopped: bist_done %b and bist_fail %b, both must be low", bist_done,
                         bist_fail));
      end
    join
    await_bist_pin(1'b0, 1'b1, 1'b0, 4000, "rst_n with a_clk stopped", edges);
    returned = 1 + edges;
    bist_expected = 1'b1;
    bist_done_change_edge = edge_count;
    $display("bist_done rose %0d a_clk edges after a_clk returned from the reset", returned);
    if (returned < 3519 || returned > 3527)
      fail($sformatf("bist_done rose %0d a_clk edges after a_clk returned from the reset, expected 3,519 to 3,527",
                     returned));
  endtask

  task automatic test_slot_limits();
    wait_lock();
    discover();
    main_dn_code = 0;
    main_dn_count = 32;
    enable_b(200, 0, 32);
    write_register(REG_UP_FORMAT, 32'h0000_0020);
    write_register(REG_DN_FORMAT, 32'h0000_0028);
    expect_register(REG_DN_FORMAT, 32'h0000_0028);
    // Every upstream slot takes a TDM channel, slot k and slot k + 16 in opposite order, so that a
    // buffer address that aliases another shows a word of the wrong channel.
    slot_entry(0, 0, INSERT, 16 + 15);
    for (int k = 0; k < 16; k++) begin
      slot_entry(1, k, INSERT, 16 + k);
      slot_entry(1, 16 + k, INSERT, 31 - k);
    end
    wait_superframes(3);
    // 33 extracts over the two directions
    slot_entry(0, 0, EXTRACT, 15);
    for (int k = 0; k < 32; k++)
      slot_entry(1, k, EXTRACT, (k == 15) ? 31 : k);
    node2_crc_flip_next = 32'h8000_0000;
    wait_superframes(6);
    expect_register(REG_SLOT_ERRORS, 32'h1);
  endtask

  // Minimum numbers of checks for a run, so that a run which checks nothing fails.
  task automatic require(input string what, input int count, input int minimum);
    if (count < minimum)
      fail($sformatf("%s: %0d checks, at least %0d expected", what, count, minimum));
  endtask

  task automatic finish_run();
    int last_n;
    int mic_last_n;
    wait_superframes(2);
    finished = 1'b1;
    if (response_pending)
      fail($sformatf("a response %h was never sent", response_pending_frame));
    for (int id = 0; id < command_tail; id++)
      if (command_expect_response[id] && !command_response_seen[id])
        fail($sformatf("command %h: no response seen", command_frame[id]));
    if (!line_lock_checked)
      fail("line_lock was never compared with the lock model");
    if (test_name != "bist" && (bist_done !== 1'b0 || bist_fail !== 1'b0))
      fail("bist_done or bist_fail high without BIST");
    require("pass-through bits", checks_pass, 20000);
    require("register reads", checks_register, 2);
    require("response frames", checks_response, 3);
    require("TDM output bits before the first extract slot", checks_tdm_quiet, 2 * 256);
    case (test_name)
      "workload": begin
        // Superframes, upstream rows and TDM frames up to last_n are checked by now. Each minimum counts 16 slots
        // or channels in every superframe after the last table write of its kind, and microphone samples are
        // known only for the vector frames. TDM frames are checked from five superframes after lock, except the
        // one whose upstream row holds the start of the node below's stream.
        last_n = drive_n - 2;
        mic_last_n = mic_label + 4 + vector_frames - 1;
        if (mic_last_n > last_n)
          mic_last_n = last_n;
        require("microphone samples", checks_mic, 16 * vector_frames);
        require("non-zero microphone samples", checks_mic_nonzero, 16 * 20);
        require("inserted slots of known value", checks_insert - unknown_inserts,
                16 * (last_n - workload_dn_insert_n) + 16 * (mic_last_n - workload_up_insert_n));
        require("TDM input words", checks_tdm_in, 16 * (last_n - workload_dn_insert_n - 2));
        require("TDM output frames", checks_tdm_out, last_n - first_lock_n - 5);
        require("extracted words", checks_extract_nonzero, 16 * (last_n - workload_extract_n - 2));
      end
      "discovery": begin
        require("response frames", checks_response, 30);
        require("refused commands", checks_refused, 8);
        require("inserted slots", checks_insert, 20);
      end
      "last_node": begin
        require("inserted slots", checks_insert, 40);
        require("TDM input words", checks_tdm_in, 10);
        require("TDM output frames", checks_tdm_out, 3);
      end
      "offsets": begin
        require("inserted slots", checks_insert, 100);
        require("TDM input words", checks_tdm_in, 100);
        require("TDM output frames", checks_tdm_out, 10);
        require("extracted words", checks_extract_nonzero, 40);
      end
      "bist": begin
        require("microphone samples", checks_mic, 16 * 15);
        require("non-zero microphone samples", checks_mic_nonzero, 16 * 12);
        require("inserted slots while bist_en is high", checks_held, 16 * 4);
        require("TDM frames from rows extracted during BIST", checks_dropped, 3);
        require("extracted words in the first TDM frame after BIST", checks_resumed_extract, 1);
        require("inserted words in the first superframe after BIST", checks_resumed_insert, 1);
      end
      "slot_limits": begin
        require("inserted slots", checks_insert, 300);
        require("TDM input words", checks_tdm_in, 200);
        require("TDM output frames", checks_tdm_out, 2);
        require("extracted words", checks_extract_nonzero, 20);
      end
      default: begin
        require("inserted slots", checks_insert, 20);
        require("TDM output frames", checks_tdm_out, 3);
      end
    endcase
    if (latency_worst >= 0)
      $display("FIGURE pass_latency_cycles %0d", latency_worst);
    else
      fail("no pass-through latency measured");
    $display("checks: pass %0d, insert %0d (unknown %0d), microphone %0d (%0d non-zero), TDM in %0d, TDM out %0d (%0d unknown, %0d words open), extracted %0d, responses %0d, registers %0d, quiet TDM bits %0d, other %0d",
             checks_pass, checks_insert, unknown_inserts, checks_mic, checks_mic_nonzero, checks_tdm_in, checks_tdm_out,
             unknown_tdm_frames, open_tdm_words, checks_extract_nonzero, checks_response, checks_register, checks_tdm_quiet,
             checks_misc);
    if (test_name == "bist")
      $display("checks during and after BIST: %0d inserted slots held, %0d TDM frames of dropped rows, %0d resumed TDM frames, %0d resumed inserted slots",
               checks_held, checks_dropped, checks_resumed_extract, checks_resumed_insert);
    $display("latency: downstream %0d, upstream %0d line cycles; %0d errors; %0.1f us simulated", latency_down, latency_up,
             errors, $realtime / 1000.0);
    if (errors != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // WATCHDOG
  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    if (!finished) begin
      fail($sformatf("watchdog: %s did not finish within %0.0f us", test_name, watchdog_ns / 1000.0));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // MAIN
  initial begin : main
    real limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    trace = $test$plusargs("trace");
    scramble_mask = make_scramble_mask();
    make_slot_tables();
    for (int k = 0; k < 32; k++) begin
      reg_dn_slot[k] = 32'h0;
      reg_up_slot[k] = 32'h0;
      entry_write_n[0][k] = -100;
      entry_write_n[1][k] = -100;
      entry_old[0][k] = 32'h0;
      entry_old[1][k] = 32'h0;
    end
    for (int s = 0; s < RING; s++) begin
      dn_tag[s] = -1;
      up_tag[s] = -1;
      up_label_tag[s] = -1;
      dn_b_enable[s] = 1'b0;
    end
    for (int side = 0; side < 2; side++) begin
      lock_shift[side] = 16'h0;
      lock_count[side] = 0;
      lock_state[side] = SEARCH;
      lock_misses[side] = 0;
      lock_change_edge[side] = -1000;
    end
    for (int x = 0; x < EDGES; x++) begin
      dn_care[x] = 1'b0;
      up_care[x] = 1'b0;
      b_enable_at[x] = 1'b0;
    end
    load_vectors();
    check_example();
    case (test_name)
      "workload", "bist": limit = 130.0;
      "slot_limits", "chip_reset": limit = 130.0;
      default: limit = 90.0;
    endcase
    watchdog_ns = limit * SUPERFRAME_NS;
    $display("test %s, core_clk period %0.4f ns", test_name, core_period);
    bist_en = (test_name == "bist");
    reset_chip();
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist_done or bist_fail not low after reset");
    wait_superframes(1);
    check_down = 1'b1;
    check_up = 1'b1;
    care_from_edge = edge_count + 8;
    case (test_name)
      "workload": test_workload();
      "discovery": test_discovery();
      "last_node": test_last_node();
      "offsets": test_offsets();
      "line_reset": test_line_reset();
      "chip_reset": test_chip_reset();
      "core_reset": test_core_reset();
      "clock_gap": test_clock_gap();
      "sync_errors": test_sync_errors();
      "crc_errors": test_crc_errors();
      "bist": test_bist();
      "slot_limits": test_slot_limits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
