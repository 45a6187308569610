`timescale 1ns/1ps

module kenora_extra_tb;

  // LINE FORMAT
  localparam logic [15:0] SYNC_DOWN = 16'hE4B1;
  localparam int SLOT_START = 80;
  localparam int SLOT_WIDTH = 24;          // width code 4
  localparam logic [31:0] PASS_WORD = 32'h5A3C_9600;

  // COMMANDS AND REGISTERS
  localparam int CMD_DISCOVER = 1;
  localparam int CMD_WRITE = 2;
  localparam int CMD_CORE_RESET = 4;
  localparam logic [7:0] OUR_ADDRESS = 8'd1;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_DN_FORMAT = 8'h02;
  localparam logic [7:0] REG_DN_SLOT = 8'h40;
  localparam int INSERT = 2;

  // TIMING
  localparam real LINE_PERIOD = 20.3451;
  localparam real LINE_PHASE = 3.3;
  localparam real SCAN_PERIOD = 50.0;
  localparam int HISTORY = 64;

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
  string test_name = "insert_resume";
  real   core_period = 7.5188;
  int    errors = 0;
  int    checks = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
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

  function automatic logic [63:0] control_frame(input logic [7:0] target, input int command, input logic [7:0] register,
                                                input logic [31:0] data);
    logic [63:0] body;
    body = {target, 4'(command), register, data, 4'h0, 8'h00};
    return {body[63:8], crc8(body[63:8])};
  endfunction

  // DOWNSTREAM STREAM
  // Slot 0 comes from above with a fixed word, so that a slot passed unchanged differs from an inserted one.
  logic [63:0]   command_frame [64];
  logic [1023:0] wire_bits;
  int            drive_frame = 0;
  int            drive_bit = -1;
  int            line_edges = 0;
  int            edge_frame [HISTORY];
  int            edge_bit [HISTORY];
  int            line_stop = 0;

  function automatic logic [1023:0] build_superframe(input int n);
    logic [1023:0] plain;
    logic [31:0]   data;
    plain = '0;
    plain = put_bits(plain, 0, 64'(SYNC_DOWN), 16);
    plain = put_bits(plain, 16, command_frame[n], 64);
    data = PASS_WORD >> (32 - SLOT_WIDTH);
    plain = put_bits(plain, SLOT_START, 64'(data), SLOT_WIDTH);
    plain = put_bits(plain, SLOT_START + SLOT_WIDTH, 64'(crc4(data, SLOT_WIDTH)), 4);
    if (test_name == "bist_catchup")
      plain = catchup_slots(plain, n);
    return plain ^ scramble_mask;
  endfunction

  // a_rx changes after each rising a_clk, within the input delay
  always @(posedge a_clk) begin
    #1.0;
    drive_bit++;
    if (drive_bit == 1024) begin
      drive_bit = 0;
      drive_frame++;
    end
    if (drive_bit == 0)
      wire_bits = build_superframe(drive_frame);
    a_rx = wire_bits[drive_bit];
    edge_frame[line_edges % HISTORY] = drive_frame;
    edge_bit[line_edges % HISTORY] = drive_bit;
    line_edges++;
  end

  // The bit driven after edge e is sampled at e + 1 and leaves b_tx at e + 5.
  logic [1023:0] seen_bits;
  int            seen_frame = -1;
  event          superframe_seen;

  always @(negedge a_clk) begin
    int e;
    e = line_edges - 6;
    if (e >= 0) begin
      seen_bits[edge_bit[e % HISTORY]] = b_tx;
      if (edge_bit[e % HISTORY] == 1023) begin
        seen_frame = edge_frame[e % HISTORY];
        ->superframe_seen;
      end
    end
  end

  // CLOCKS
  always begin
    #(core_period / 2.0);
    core_clk = ~core_clk;
  end

  initial begin
    #(LINE_PHASE);
    forever begin
      if (line_stop > 0) begin
        #(LINE_PERIOD * line_stop);
        line_stop = 0;
      end
      a_clk = 1'b1;
      #(LINE_PERIOD / 2.0);
      a_clk = 1'b0;
      #(LINE_PERIOD / 2.0);
    end
  end

  task automatic wait_frame(input int n);
    while (drive_frame < n || drive_bit < 0)
      @(posedge a_clk);
  endtask

  // INSERT CHECKS
  // Slot 0 of a superframe seen on b_tx, descrambled: inserted word, zero, or the word from above.
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_SOURCE = 1;
  localparam int EXPECT_ZERO = 2;
  localparam int EXPECT_PASSED = 3;

  int expect_kind [64];

  always @(superframe_seen) begin
    logic [1023:0] plain;
    logic [31:0]   data;
    logic [3:0]    crc;
    logic [31:0]   wanted;
    int            n;
    n = seen_frame;
    plain = seen_bits ^ scramble_mask;
    if (n >= 8 && n < 64 && expect_kind[n] != EXPECT_NONE) begin
      if (get_bits(plain, 0, 16) != 64'(SYNC_DOWN))
        fail($sformatf("superframe %0d: sync word %h on b_tx", n, get_bits(plain, 0, 16)));
      data = 32'(get_bits(plain, SLOT_START, SLOT_WIDTH));
      crc = 4'(get_bits(plain, SLOT_START + SLOT_WIDTH, 4));
      case (expect_kind[n])
        EXPECT_SOURCE: wanted = 32'hFFFF_FFFF >> (32 - SLOT_WIDTH);
        EXPECT_PASSED: wanted = PASS_WORD >> (32 - SLOT_WIDTH);
        default: wanted = 32'h0;
      endcase
      if (data !== wanted || crc !== crc4(wanted, SLOT_WIDTH))
        fail($sformatf("superframe %0d slot 0: data %h crc %h on b_tx, expected %h crc %h", n, data, crc, wanted,
                       crc4(wanted, SLOT_WIDTH)));
      checks++;
    end
  end

  // TESTS
  // Core reset decoded in superframe RESET_FRAME, then a line clock gap in the superframe after next, ahead of
  // slot 0, so that the first insert read after lock returns follows one of a row still clear since the reset.
  localparam int RESET_FRAME = 16;

  task automatic test_insert_resume();
    command_frame[3] = control_frame(OUR_ADDRESS, CMD_DISCOVER, 8'h00, 32'h0);
    command_frame[4] = control_frame(OUR_ADDRESS, CMD_WRITE, REG_CONTROL, 32'h1);
    command_frame[5] = control_frame(OUR_ADDRESS, CMD_WRITE, REG_DN_FORMAT, 32'h0000_0410);
    command_frame[6] = control_frame(OUR_ADDRESS, CMD_WRITE, REG_DN_SLOT, 32'h0000_1000 | INSERT);
    command_frame[RESET_FRAME] = control_frame(OUR_ADDRESS, CMD_CORE_RESET, 8'h00, 32'h0);

    // steady insert of TDM input channel 0, all ones
    for (int n = RESET_FRAME - 4; n <= RESET_FRAME - 2; n++)
      expect_kind[n] = EXPECT_SOURCE;
    expect_kind[RESET_FRAME + 1] = EXPECT_ZERO;
    expect_kind[RESET_FRAME + 2] = EXPECT_PASSED;
    expect_kind[RESET_FRAME + 3] = EXPECT_PASSED;
    expect_kind[RESET_FRAME + 4] = EXPECT_SOURCE;
    expect_kind[RESET_FRAME + 5] = EXPECT_SOURCE;
    expect_kind[RESET_FRAME + 6] = EXPECT_SOURCE;

    tdm_din = 2'b11;
    #(1000.0);
    rst_n = 1'b1;

    wait_frame(3);
    if (line_lock !== 1'b1)
      fail("line_lock low in superframe 3");

    // gap of five line periods at bit 40, past eight core cycles and short of 64
    wait_frame(RESET_FRAME + 2);
    while (drive_bit != 40)
      @(posedge a_clk);
    @(negedge a_clk);
    line_stop = 5;
    while (drive_bit != 200)
      @(posedge a_clk);
    if (line_lock !== 1'b0)
      fail("line_lock high after a line clock gap");
    wait_frame(RESET_FRAME + 4);
    while (drive_bit != 40)
      @(posedge a_clk);
    if (line_lock !== 1'b1)
      fail("line_lock low two sync words after a line clock gap");
    checks += 3;
    wait_frame(RESET_FRAME + 8);
    if (checks < 12)
      fail($sformatf("only %0d checks ran", checks));
  endtask

  // MAC_CYCLES before any stop, after a line clock gap at A bit 600 while the passes of quarter 3 run, and after
  // line resets at A bit 100. A read's response leaves a_tx in the next superframe.
  // The core's maximum rises once after rst_n. After the core reset it rises twice, since the line reset in the
  // next superframe cuts the first frame counted after it to quarter 1's half-band passes. The line resets in
  // superframes 15 and 33 thus follow an odd and an even number of rises, and MAC_CYCLES must return after both.
  task automatic test_mac_cycles_reset();
    localparam int CMD_READ = 3;
    localparam logic [7:0] REG_MAC_CYCLES = 8'h07;
    localparam int CORE_RESET_FRAME = 26;
    localparam int STEPS = 5;
    int          read_frame [STEPS] = '{9, 13, 25, 32, 44};
    int          stop_frame [STEPS] = '{0, 10, 15, CORE_RESET_FRAME + 1, 33};
    int          stop_bit [STEPS] = '{0, 600, 100, 100, 100};
    int          stop_cycles [STEPS] = '{0, 50, 100, 100, 100};
    string       label [STEPS] = '{"before any stop", "after a line clock gap", "after a line reset",
                                   "after a core reset and a line reset in the first frame after it",
                                   "after a line reset that follows two rises of the maximum"};
    logic [63:0] response;
    int          cycles;

    command_frame[3] = control_frame(OUR_ADDRESS, CMD_DISCOVER, 8'h00, 32'h0);
    command_frame[CORE_RESET_FRAME] = control_frame(OUR_ADDRESS, CMD_CORE_RESET, 8'h00, 32'h0);
    for (int step = 0; step < STEPS; step++)
      command_frame[read_frame[step]] = control_frame(OUR_ADDRESS, CMD_READ, REG_MAC_CYCLES, 32'h0);
    #(1000.0);
    rst_n = 1'b1;

    for (int step = 0; step < STEPS; step++) begin
      if (stop_cycles[step] > 0) begin
        wait_frame(stop_frame[step]);
        while (drive_bit != stop_bit[step])
          @(posedge a_clk);
        @(negedge a_clk);
        line_stop = int'(stop_cycles[step] * core_period / LINE_PERIOD);

        // Seventy core cycles lie past the line reset threshold and within the longer stop.
        repeat (70)
          @(posedge core_clk);
        if (stop_cycles[step] >= 64 && (a_tx_en !== 1'b0 || tdm_bclk !== 1'b1 || pdm_clk !== 4'hF))
          fail($sformatf("line reset: a_tx_en %b tdm_bclk %b pdm_clk %b", a_tx_en, tdm_bclk, pdm_clk));
        @(posedge a_clk);
        if (line_lock !== 1'b0)
          fail($sformatf("line_lock high %s", label[step]));
        checks++;
      end

      // response bits 63 to 0 on a_tx, five line edges after the matching a_rx bits were driven
      while (edge_frame[(line_edges - 6) % HISTORY] != read_frame[step] + 1
             || edge_bit[(line_edges - 6) % HISTORY] != 16)
        @(negedge a_clk);
      for (int j = 16; j < 80; j++) begin
        response = {response[62:0], a_tx ^ scramble_mask[j]};
        @(negedge a_clk);
      end
      cycles = int'(response[27:12]);
      if (response[63:28] !== {OUR_ADDRESS, 4'd1, REG_MAC_CYCLES, 16'h0} || response[11:8] !== 4'(CMD_READ)
          || response[7:0] !== crc8(response[63:8]))
        fail($sformatf("superframe %0d: response %h to a read of MAC_CYCLES", read_frame[step] + 1, response));
      else if (cycles < 1055 || cycles > 1056)
        fail($sformatf("MAC_CYCLES %0d %s, expected 1,055 or 1,056", cycles, label[step]));
      $display("%s: MAC_CYCLES %0d", label[step], cycles);
      checks++;
    end
    if (checks < 2 * STEPS - 1)
      fail($sformatf("only %0d checks ran", checks));
  endtask

  // In test mode every divided clock pad carries core_clk; a_clk stays low.
  task automatic scan_clocks();
    test_mode = 1'b1;
    #(200.0);
    rst_n = 1'b1;
    @(posedge core_clk);
    for (int cycle = 0; cycle < 400; cycle++) begin
      #(core_period / 4.0);
      if (tdm_bclk !== 1'b1 || b_clk !== 1'b1 || pdm_clk !== 4'hF)
        fail($sformatf("core_clk high: tdm_bclk %b b_clk %b pdm_clk %b", tdm_bclk, b_clk, pdm_clk));
      #(core_period / 2.0);
      if (tdm_bclk !== 1'b0 || b_clk !== 1'b0 || pdm_clk !== 4'h0)
        fail($sformatf("core_clk low: tdm_bclk %b b_clk %b pdm_clk %b", tdm_bclk, b_clk, pdm_clk));
      checks += 2;
      @(posedge core_clk);
    end
  endtask

  // BIST CATCH-UP
  // Every downstream slot carries traffic, 24 slots of 8 bits, and slots 0 to 3 extract to TDM channels 0 to 3.
  // Slot 4 inserts TDM input channel 0, all ones, so b_tx shows whether the core side has been reset.
  localparam int CATCHUP_SLOTS = 24;
  localparam int CATCHUP_FIRST = 14;      // superframe in which bist_en first rises
  localparam int CATCHUP_SECOND = 26;     // superframe in which bist_en rises again
  localparam int CATCHUP_RESET = 32;      // superframe n of the second pulse, in which a core reset is decoded
  localparam int CATCHUP_CHECKS = 61;
  localparam int INSERT_SOURCE = 1;
  localparam int INSERT_ZERO = 2;

  bit catchup_expect [64];                // TDM frames that carry the words of two superframes before
  bit catchup_quiet [64];                 // TDM frames that carry zero while bist_en is high
  int catchup_insert [64];                // slot 4 on b_tx by superframe, 0 where not checked

  function automatic logic [7:0] catchup_data(input int n, input int k);
    return 8'(n * 29 + k * 71) ^ 8'h5A;
  endfunction

  function automatic logic [1023:0] catchup_slots(input logic [1023:0] plain, input int n);
    for (int k = 0; k < CATCHUP_SLOTS; k++) begin
      plain = put_bits(plain, SLOT_START + 12 * k, 64'(catchup_data(n, k)), 8);
      plain = put_bits(plain, SLOT_START + 12 * k + 8, 64'(crc4(32'(catchup_data(n, k)), 8)), 4);
    end
    return plain;
  endfunction

  // Lane 0 of each TDM frame, labelled with the superframe in which the frame starts. Channels 0 to 3 of the
  // frame of superframe s carry the words extracted from superframe s - 2.
  logic [31:0] catchup_words [4];
  int          catchup_period = 128;
  int          catchup_frame = -1;

  always @(negedge tdm_bclk) begin
    if (tdm_fsync === 1'b1) begin
      catchup_period = 0;
      catchup_frame = drive_frame;
    end
    if (catchup_period < 128) begin
      catchup_words[catchup_period / 32] = {catchup_words[catchup_period / 32][30:0], tdm_dout[0]};
      catchup_period++;
      if (catchup_period == 128 && catchup_frame < 64 &&
          (catchup_expect[catchup_frame] || catchup_quiet[catchup_frame]))
        for (int c = 0; c < 4; c++) begin
          logic [31:0] wanted;
          wanted = catchup_quiet[catchup_frame] ? 32'h0 : {catchup_data(catchup_frame - 2, c), 24'h0};
          if (catchup_words[c] !== wanted)
            fail($sformatf("TDM frame of superframe %0d channel %0d: %h on tdm_dout, expected %h", catchup_frame, c,
                           catchup_words[c], wanted));
          checks++;
        end
    end
  end

  // Slot 4 on b_tx
  always @(superframe_seen) begin
    logic [1023:0] plain;
    logic [7:0]    wanted;
    int            n;
    n = seen_frame;
    if (test_name == "bist_catchup" && n >= 0 && n < 64 && catchup_insert[n] != 0) begin
      plain = seen_bits ^ scramble_mask;
      wanted = (catchup_insert[n] == INSERT_SOURCE) ? 8'hFF : 8'h00;
      if (get_bits(plain, SLOT_START + 48, 12) !== 64'({wanted, crc4(32'(wanted), 8)}))
        fail($sformatf("superframe %0d slot 4: data %h crc %h on b_tx, expected %h crc %h", n,
                       8'(get_bits(plain, SLOT_START + 48, 8)), 4'(get_bits(plain, SLOT_START + 56, 4)), wanted,
                       crc4(32'(wanted), 8)));
      checks++;
    end
  end

  // bist_en rises at A bit 300 of superframe first, after the core's step, and falls at bit 300 of superframe last,
  // so m is last and n is last + 1. Rows up to m are not checked.
  task automatic bist_pulse(input int first, input int last);
    wait_frame(first);
    while (drive_bit != 300)
      @(posedge a_clk);
    bist_en = 1'b1;
    wait_frame(last);
    while (drive_bit != 300)
      @(posedge a_clk);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b before bist_en falls, expected 1 and 0", bist_done, bist_fail));
    checks++;
    bist_en = 1'b0;
  endtask

  // The first pulse runs BIST and leaves the write index seven rows behind row n + 2, so the catch-up reaches
  // row n after the line side has extracted its first slots. The second, with BIST done, leaves six, and a core
  // reset decoded in its superframe n stops that catch-up at row m or n. The step of n + 1 then catches up again
  // over row n, which the line side has extracted whole by then.
  task automatic test_bist_catchup();
    command_frame[3] = control_frame(OUR_ADDRESS, CMD_DISCOVER, 8'h00, 32'h0);
    command_frame[4] = control_frame(OUR_ADDRESS, CMD_WRITE, REG_DN_FORMAT, 32'h0000_0018);
    for (int c = 0; c < 4; c++)
      command_frame[5 + c] = control_frame(OUR_ADDRESS, CMD_WRITE, REG_DN_SLOT + 8'(c), (32'(c) << 8) | 32'h1);
    command_frame[9] = control_frame(OUR_ADDRESS, CMD_WRITE, REG_DN_SLOT + 8'd4, 32'h0000_1000 | INSERT);
    command_frame[10] = control_frame(OUR_ADDRESS, CMD_WRITE, REG_CONTROL, 32'h1);
    command_frame[CATCHUP_RESET] = control_frame(OUR_ADDRESS, CMD_CORE_RESET, 8'h00, 32'h0);

    // steady traffic, BIST, then rows n to n + 2 after each pulse
    for (int s = 12; s < CATCHUP_FIRST; s++)
      catchup_expect[s] = 1'b1;
    for (int s = CATCHUP_FIRST + 1; s <= CATCHUP_FIRST + 5; s++)
      catchup_quiet[s] = 1'b1;
    for (int s = CATCHUP_FIRST + 9; s <= CATCHUP_FIRST + 11; s++)
      catchup_expect[s] = 1'b1;
    for (int s = CATCHUP_RESET + 2; s <= CATCHUP_RESET + 4; s++)
      catchup_expect[s] = 1'b1;

    // inserted words before BIST, zero in n + 1 to n + 3 after the core reset, then words received since
    for (int s = 12; s < CATCHUP_FIRST; s++)
      catchup_insert[s] = INSERT_SOURCE;
    for (int s = CATCHUP_RESET + 1; s <= CATCHUP_RESET + 3; s++)
      catchup_insert[s] = INSERT_ZERO;
    catchup_insert[CATCHUP_RESET + 4] = INSERT_SOURCE;

    tdm_din = 2'b11;
    #(1000.0);
    rst_n = 1'b1;
    wait_frame(3);
    if (line_lock !== 1'b1)
      fail("line_lock low in superframe 3");
    checks++;

    bist_pulse(CATCHUP_FIRST, CATCHUP_FIRST + 6);
    bist_pulse(CATCHUP_SECOND, CATCHUP_RESET - 1);
    wait_frame(CATCHUP_RESET + 6);
    if (checks != CATCHUP_CHECKS)
      fail($sformatf("%0d checks ran, expected %0d", checks, CATCHUP_CHECKS));
  endtask

  // B_ENABLE SWITCH
  // The node below sends superframe n with its bit 0 beside A bit 600 of superframe n. Upstream slots 0, 2 and 4
  // extract to TDM channels 0, 2 and 4, and slots 1, 3 and 5 insert TDM input channels 1, 3 and 5.
  // While b_enable is clear the node below falls silent at A bit 600 and starts again at A bit 984, and the B side
  // relocks there, so the set takes up its superframe at bit 40. The cut must lie ahead of the slot lead at bit
  // 64: framer B tracks no slot of a superframe taken up after that, so only such a cut shows that its slots and
  // extract words wait for the next bit 16.
  localparam logic [15:0] SYNC_UP = 16'h1B4E;
  localparam logic [7:0] REG_UP_FORMAT = 8'h03;
  localparam logic [7:0] REG_UP_SLOT = 8'h60;
  localparam int EXTRACT = 1;
  localparam int UP_OFFSET = 600;
  localparam int MOVED_OFFSET = 984;         // from CLEAR_FRAME on
  localparam int UP_WIDTH = 12;              // width code 1
  localparam int UP_COUNT = 12;
  localparam int CLEAR_FRAME = 17;           // first superframe with b_enable clear
  localparam int SET_FRAME = 22;             // first superframe with b_enable set again
  localparam int FIRST_CHECKED = CLEAR_FRAME - 3;
  localparam int LAST_CHECKED = SET_FRAME + 1;

  bit            switch_run = 1'b0;
  logic [1023:0] below_wire = '0;
  int            below_offset = UP_OFFSET;
  logic [1023:0] a_tx_bits [64];             // by A superframe and bit
  logic [1023:0] a_tx_en_bits [64];
  int            tdm_period = -1;
  int            tdm_frame = 0;
  int            tdm_start_bit [64];         // a_rx bit driven when the TDM frame started
  int            capture_period = -1;
  int            capture_frame = 0;
  logic [31:0]   capture_words [16];
  logic [31:0]   tdm_out [64][16];
  bit            tdm_out_done [64];

  function automatic logic [31:0] below_word(input int k, input int n);
    return {4'(k + 1), 8'(n), 20'h0};
  endfunction

  function automatic logic [31:0] tdm_in_word(input int channel, input int frame);
    return {4'(channel) ^ 4'hA, 8'(frame), 4'(channel), 16'h5A5A};
  endfunction

  function automatic logic [1023:0] put_slot(input logic [1023:0] plain, input int k, input logic [31:0] word);
    logic [31:0] data;
    data = word >> (32 - UP_WIDTH);
    plain = put_bits(plain, SLOT_START + k * (UP_WIDTH + 4), 64'(data), UP_WIDTH);
    return put_bits(plain, SLOT_START + k * (UP_WIDTH + 4) + UP_WIDTH, 64'(crc4(data, UP_WIDTH)), 4);
  endfunction

  function automatic logic [1023:0] below_plain(input int n);
    logic [1023:0] plain;
    plain = put_bits('0, 0, 64'(SYNC_UP), 16);
    for (int k = 0; k < UP_COUNT; k++)
      plain = put_slot(plain, k, below_word(k, n));
    return plain;
  endfunction

  // Row n inserts the TDM input words of the frame that starts at A bit 512 of superframe n - 4.
  function automatic logic [1023:0] insert_row(input logic [1023:0] plain, input int n);
    for (int k = 1; k < 6; k += 2)
      plain = put_slot(plain, k, tdm_in_word(k, n - 4));
    return plain;
  endfunction

  function automatic int below_start(input int n);
    return (n < CLEAR_FRAME) ? UP_OFFSET : MOVED_OFFSET;
  endfunction

  // node below, after the a_rx driver
  always @(posedge a_clk) begin
    #2.0;
    if (switch_run && drive_frame == CLEAR_FRAME && drive_bit == UP_OFFSET) begin
      below_wire = '0;
      below_offset = MOVED_OFFSET;
    end
    if (switch_run && drive_bit == below_offset)
      below_wire = below_plain(drive_frame) ^ scramble_mask;
    b_rx = switch_run ? below_wire[(drive_bit + 1024 - below_offset) % 1024] : 1'b0;
  end

  // a_tx by the A bit of the same edge
  always @(negedge a_clk) begin
    int e;
    e = line_edges - 6;
    if (switch_run && e >= 0 && edge_frame[e % HISTORY] < 64) begin
      a_tx_bits[edge_frame[e % HISTORY]][edge_bit[e % HISTORY]] = a_tx;
      a_tx_en_bits[edge_frame[e % HISTORY]][edge_bit[e % HISTORY]] = a_tx_en;
    end
  end

  // TDM peer
  always @(posedge tdm_bclk) begin
    logic [31:0] word;
    #2.0;
    if (switch_run) begin
      if (tdm_fsync === 1'b1) begin
        tdm_period = 0;
        tdm_frame = drive_frame;
        if (drive_frame < 64)
          tdm_start_bit[drive_frame] = drive_bit;
      end else if (tdm_period >= 0) begin
        tdm_period++;
      end
      for (int lane = 0; lane < 2; lane++) begin
        word = tdm_in_word(8 * lane + tdm_period / 32, tdm_frame);
        tdm_din[lane] = (tdm_period >= 0 && tdm_period < 256) ? word[31 - tdm_period % 32] : 1'b0;
      end
    end
  end

  always @(negedge tdm_bclk) begin
    if (switch_run && tdm_fsync === 1'b1) begin
      if (capture_period == 256 && capture_frame < 64) begin
        for (int c = 0; c < 16; c++)
          tdm_out[capture_frame][c] = capture_words[c];
        tdm_out_done[capture_frame] = 1'b1;
      end
      capture_period = 0;
      capture_frame = drive_frame;
    end
    if (capture_period >= 0 && capture_period < 256)
      for (int lane = 0; lane < 2; lane++)
        capture_words[8 * lane + capture_period / 32] = {capture_words[8 * lane + capture_period / 32][30:0],
                                                         tdm_dout[lane]};
    if (capture_period >= 0)
      capture_period++;
  end

  // Superframe n on a_tx, forwarded from A bit below_start(n) or originated from A bit 0, up to its bit length - 1.
  function automatic void check_upstream(input int n, input bit originated, input int length);
    logic [1023:0] wanted;
    logic [1023:0] seen;
    logic [1023:0] enable;
    int            start;
    int            position;
    wanted = insert_row(originated ? put_bits('0, 0, 64'(SYNC_UP), 16) : below_plain(n), n);
    start = originated ? 0 : below_start(n);
    enable = '1;
    for (int j = 0; j < length; j++) begin
      position = start + j;
      seen[j] = a_tx_bits[n + position / 1024][position % 1024] ^ scramble_mask[j];
      enable[j] = a_tx_en_bits[n + position / 1024][position % 1024];
    end
    if (seen[15:0] !== wanted[15:0])
      fail($sformatf("upstream superframe %0d on a_tx: sync word %0h, expected %0h", n, get_bits(seen, 0, 16),
                     get_bits(wanted, 0, 16)));
    if (originated && seen[79:16] !== wanted[79:16])
      fail($sformatf("originated superframe %0d: response frame %0h, expected zero", n, get_bits(seen, 16, 64)));
    for (int k = 0; k < UP_COUNT; k++) begin
      position = SLOT_START + k * (UP_WIDTH + 4);
      if (get_bits(seen, position, UP_WIDTH + 4) !== get_bits(wanted, position, UP_WIDTH + 4))
        fail($sformatf("upstream superframe %0d slot %0d on a_tx: data %0h crc %0h, expected %0h crc %0h", n, k,
                       get_bits(seen, position, UP_WIDTH), get_bits(seen, position + UP_WIDTH, 4),
                       get_bits(wanted, position, UP_WIDTH), get_bits(wanted, position + UP_WIDTH, 4)));
    end
    for (int j = SLOT_START + UP_COUNT * (UP_WIDTH + 4); j < length; j++)
      if (seen[j] !== wanted[j]) begin
        fail($sformatf("upstream superframe %0d: bit %0d on a_tx after the slots differs", n, j));
        break;
      end
    if (enable !== '1)
      fail($sformatf("a_tx_en low during upstream superframe %0d", n));
    checks += UP_COUNT + 3 + originated;
  endfunction

  // The TDM frame that starts at A bit 512 of superframe n + 2 carries the words extracted from superframe n.
  function automatic void check_extracted(input int n, input bit originated);
    logic [31:0] wanted;
    // The a_rx driver has moved on to bit 513 when the edge that samples bit 512 starts the frame.
    if (!tdm_out_done[n + 2] || tdm_start_bit[n + 2] != 513)
      fail($sformatf("TDM frame of superframe %0d not seen from A bit 512", n + 2));
    for (int c = 0; c < 16; c++) begin
      wanted = (!originated && c < 6 && c % 2 == 0) ? below_word(c, n) : 32'h0;
      if (tdm_out[n + 2][c] !== wanted)
        fail($sformatf("TDM frame of superframe %0d channel %0d: %h, expected %h", n + 2, c, tdm_out[n + 2][c],
                       wanted));
    end
    checks += 17;
  endfunction

  // Frame bits 63 to 0 of the response frame of forwarded superframe n, descrambled.
  function automatic logic [63:0] response_seen(input int n);
    logic [63:0] frame;
    int          position;
    for (int j = 16; j < 80; j++) begin
      position = below_start(n) + j;
      frame = {frame[62:0], a_tx_bits[n + position / 1024][position % 1024] ^ scramble_mask[j]};
    end
    return frame;
  endfunction

  task automatic test_b_enable_switch();
    localparam int CMD_READ = 3;
    localparam logic [7:0] REG_SLOT_ERRORS = 8'h05;
    logic [55:0] response;

    command_frame[3] = control_frame(OUR_ADDRESS, CMD_DISCOVER, 8'h00, 32'h0);
    command_frame[4] = control_frame(OUR_ADDRESS, CMD_WRITE, REG_CONTROL, 32'h1);
    command_frame[5] = control_frame(OUR_ADDRESS, CMD_WRITE, REG_UP_FORMAT, 32'(UP_COUNT) | 32'h100);
    for (int k = 0; k < 6; k++)
      command_frame[6 + k] = control_frame(OUR_ADDRESS, CMD_WRITE, REG_UP_SLOT + 8'(k),
                                           (k % 2 == 0) ? 32'(k << 8 | EXTRACT) : 32'((16 + k) << 8 | INSERT));
    command_frame[CLEAR_FRAME - 1] = control_frame(OUR_ADDRESS, CMD_WRITE, REG_CONTROL, 32'h0);
    command_frame[SET_FRAME - 1] = control_frame(OUR_ADDRESS, CMD_WRITE, REG_CONTROL, 32'h1);
    command_frame[SET_FRAME + 1] = control_frame(OUR_ADDRESS, CMD_READ, REG_SLOT_ERRORS, 32'h0);

    switch_run = 1'b1;
    #(1000.0);
    rst_n = 1'b1;
    wait_frame(LAST_CHECKED + 4);

    // the last forwarded superframe is cut at A bit 0
    for (int n = FIRST_CHECKED; n <= LAST_CHECKED; n++) begin
      bit originated;
      originated = n >= CLEAR_FRAME && n < SET_FRAME;
      check_upstream(n, originated, (n == CLEAR_FRAME - 1) ? 1024 - UP_OFFSET : 1024);
      check_extracted(n, originated);
    end

    // From A bit 0 of SET_FRAME a_tx forwards b_rx: the node below's superframe SET_FRAME - 1 from its bit 40,
    // unchanged up to its bit 1,023, insert slots included.
    begin
      localparam int TAKEN = 1024 - MOVED_OFFSET;
      logic [1023:0] wanted;
      logic [1023:0] seen;
      int            position;
      wanted = below_plain(SET_FRAME - 1);
      seen = wanted;
      for (int j = 0; j < MOVED_OFFSET; j++)
        seen[TAKEN + j] = a_tx_bits[SET_FRAME][j] ^ scramble_mask[TAKEN + j];
      for (int k = 0; k < UP_COUNT; k++) begin
        position = SLOT_START + k * (UP_WIDTH + 4);
        if (get_bits(seen, position, UP_WIDTH + 4) !== get_bits(wanted, position, UP_WIDTH + 4))
          fail($sformatf("superframe %0d taken up at bit %0d, slot %0d on a_tx: data %0h crc %0h, expected %0h crc %0h",
                         SET_FRAME - 1, TAKEN, k, get_bits(seen, position, UP_WIDTH),
                         get_bits(seen, position + UP_WIDTH, 4), get_bits(wanted, position, UP_WIDTH),
                         get_bits(wanted, position + UP_WIDTH, 4)));
      end
      for (int j = TAKEN; j < 1024; j++)
        if (seen[j] !== wanted[j]) begin
          fail($sformatf("superframe %0d taken up at bit %0d: bit %0d on a_tx differs", SET_FRAME - 1, TAKEN, j));
          break;
        end
      checks += UP_COUNT + 1;
    end

    // Every slot sent from below has a good CRC, so SLOT_ERRORS reads zero. An extract slot of the cut superframe
    // taken before its bit 16 would descramble with a stale state and count. The response goes into forwarded
    // superframe SET_FRAME + 1.
    response = {OUR_ADDRESS, 4'd1, REG_SLOT_ERRORS, 32'h0, 4'(CMD_READ)};
    if (response_seen(SET_FRAME + 1) !== {response, crc8(response)})
      fail($sformatf("superframe %0d: response %h to a read of SLOT_ERRORS, expected %h", SET_FRAME + 1,
                     response_seen(SET_FRAME + 1), {response, crc8(response)}));
    checks++;

    if (checks < (LAST_CHECKED - FIRST_CHECKED + 1) * (UP_COUNT + 20) + SET_FRAME - CLEAR_FRAME + UP_COUNT + 2)
      fail($sformatf("only %0d checks ran", checks));
  endtask

  // WATCHDOG
  initial begin
    #(1000000.0);
    fail($sformatf("watchdog: %s did not finish", test_name));
    $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    if (test_name == "scan_clocks" && core_period < SCAN_PERIOD)
      core_period = SCAN_PERIOD;
    scramble_mask = make_scramble_mask();
    for (int n = 0; n < 64; n++) begin
      command_frame[n] = 64'h0;
      expect_kind[n] = EXPECT_NONE;
    end
    $display("test %s, core_clk period %0.4f ns", test_name, core_period);
    case (test_name)
      "insert_resume": test_insert_resume();
      "scan_clocks": scan_clocks();
      "mac_cycles_reset": test_mac_cycles_reset();
      "bist_catchup": test_bist_catchup();
      "b_enable_switch": test_b_enable_switch();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d checks", test_name, checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
