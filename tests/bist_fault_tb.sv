`timescale 1ns/1ps

module bist_fault_tb;

  localparam real CORE_PERIOD = 7.5188;
  localparam real LINE_PERIOD = 20.3451;
  localparam real LINE_PHASE = 3.3;
  localparam real WATCHDOG_NS = 200000.0;
  localparam real AFTER_DONE_NS = 5000.0;
  localparam real ABORT_NS = 3000.0;

  // PADS
  logic       core_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       a_clk = 1'b0;
  logic       bist_en = 1'b1;
  logic       a_rx = 1'b0;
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
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .bist_en   (bist_en),
    .a_clk     (a_clk),
    .a_rx      (a_rx),
    .b_rx      (1'b0),
    .pdm_data  (8'h00),
    .tdm_din   (2'b00),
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

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(LINE_PHASE);
    forever #(LINE_PERIOD / 2.0) a_clk = ~a_clk;
  end

  // FAULT SELECTION
  string fault_port = "none";
  int    fault_bit = -1;
  int    fault_value = 0;
  bit    fault_armed = 1'b0;
  int    errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // One generate loop a macro port, since a force needs a constant bit select.
  `define STUCK_BIT(NAME, PIN, WIDTH) \
    for (genvar k = 0; k < WIDTH; k++) begin : NAME \
      initial begin \
        wait (fault_armed); \
        if (fault_port == `"NAME`" && fault_bit == k) begin \
          if (fault_value != 0) \
            force PIN[k] = 1'b1; \
          else \
            force PIN[k] = 1'b0; \
          $display("fault: %s[%0d] stuck at %0d", `"PIN`", k, fault_value); \
        end \
      end \
    end

  `STUCK_BIT(slot_dn_a, dut.u_core.u_slot_dn.u_macro.A_DOUT, 32)
  `STUCK_BIT(slot_dn_b, dut.u_core.u_slot_dn.u_macro.B_DOUT, 32)
  `STUCK_BIT(slot_up_a, dut.u_core.u_slot_up.u_macro.A_DOUT, 32)
  `STUCK_BIT(slot_up_b, dut.u_core.u_slot_up.u_macro.B_DOUT, 32)
  `STUCK_BIT(column0_hist0, dut.u_core.gen_column[0].u_column.u_hist0.u_macro.A_DOUT, 48)
  `STUCK_BIT(column0_hist1, dut.u_core.gen_column[0].u_column.u_hist1.u_macro.A_DOUT, 48)
  `STUCK_BIT(column0_coef, dut.u_core.gen_column[0].u_column.u_coef.u_macro.A_DOUT, 32)
  `STUCK_BIT(column1_hist0, dut.u_core.gen_column[1].u_column.u_hist0.u_macro.A_DOUT, 48)
  `STUCK_BIT(column1_hist1, dut.u_core.gen_column[1].u_column.u_hist1.u_macro.A_DOUT, 48)
  `STUCK_BIT(column1_coef, dut.u_core.gen_column[1].u_column.u_coef.u_macro.A_DOUT, 32)

  `undef STUCK_BIT

  // LINE TRAFFIC
  // With +traffic, bist_en is low when rst_n rises. The main node discovers the node, gives it eight downstream
  // slots of 24 bits, extracts slots 0 to 3 and inserts into slots 4 and 5. bist_en rises at the end of a
  // superframe once the last entry is in use, so that the slots of the next superframe fall within the core
  // side's run, while port B is tested.
  localparam logic [15:0] SYNC_DOWN = 16'hE4B1;
  localparam int          SLOT_START = 80;
  localparam int          SLOT_WIDTH = 24;
  localparam int          SLOT_COUNT = 8;
  localparam int          TRAFFIC_COMMANDS = 10;
  localparam int          BIST_START_SUPERFRAME = TRAFFIC_COMMANDS + 2;

  bit            traffic = 1'b0;
  logic [63:0]   traffic_command [TRAFFIC_COMMANDS];
  logic [1023:0] scramble_mask;
  logic [1023:0] line_wire = '0;
  int            line_superframe = 0;
  int            line_bit = 0;
  logic [31:0]   random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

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

  function automatic logic [3:0] crc4(input logic [SLOT_WIDTH-1:0] data);
    logic [3:0] c;
    logic       f;
    c = 4'h0;
    for (int j = SLOT_WIDTH - 1; j >= 0; j--) begin
      f = c[3] ^ data[j];
      c = {c[2:0], 1'b0} ^ (f ? 4'b0011 : 4'b0000);
    end
    return c;
  endfunction

  function automatic logic [63:0] control_frame(input int command, input logic [7:0] register,
                                                input logic [31:0] data);
    logic [55:0] body;
    body = {8'd1, 4'(command), register, data, 4'h0};
    return {body, crc8(body)};
  endfunction

  // Discovery goes out three times, since the node locks on the second or third sync word after reset and
  // ignores a discovery once it has an address.
  task automatic make_traffic_commands();
    for (int n = 0; n < 3; n++)
      traffic_command[n] = control_frame(1, 8'h00, 32'h0);
    traffic_command[3] = control_frame(2, 8'h02, 32'h0000_0408);
    for (int k = 0; k < 4; k++)
      traffic_command[4 + k] = control_frame(2, 8'h40 + 8'(k), (32'(k) << 8) | 32'd1);
    for (int k = 4; k < 6; k++)
      traffic_command[4 + k] = control_frame(2, 8'h40 + 8'(k), (32'(12 + k) << 8) | 32'd2);
  endtask

  function automatic logic [1023:0] traffic_superframe(input int n);
    logic [1023:0] plain;
    logic [63:0]   frame;
    logic [SLOT_WIDTH-1:0] data;
    logic [3:0]    crc;
    int            start;
    plain = '0;
    frame = (n >= 1 && n <= TRAFFIC_COMMANDS) ? traffic_command[n - 1] : 64'h0;
    for (int j = 0; j < 16; j++)
      plain[j] = SYNC_DOWN[15 - j];
    for (int j = 0; j < 64; j++)
      plain[16 + j] = frame[63 - j];
    for (int k = 0; k < SLOT_COUNT; k++) begin
      start = SLOT_START + k * (SLOT_WIDTH + 4);
      data = SLOT_WIDTH'(random_word());
      for (int j = 0; j < SLOT_WIDTH; j++)
        plain[start + j] = data[SLOT_WIDTH - 1 - j];
      crc = crc4(data);
      for (int j = 0; j < 4; j++)
        plain[start + SLOT_WIDTH + j] = crc[3 - j];
    end
    return plain ^ scramble_mask;
  endfunction

  // The main node drives each bit 1 ns after the rising a_clk edge.
  always @(posedge a_clk) begin
    #1.0;
    if (traffic) begin
      if (line_bit == 0)
        line_wire = traffic_superframe(line_superframe);
      a_rx = line_wire[line_bit];
      line_bit = (line_bit + 1) & 1023;
      if (line_bit == 0)
        line_superframe++;
    end
  end

  // Functional accesses to port A of the downstream slot buffer
  wire slot_dn_a_functional = dut.u_core.u_slot_dn.u_macro.A_MEN & !dut.u_core.u_slot_dn.u_macro.A_BIST_EN;
  wire slot_dn_a_write = slot_dn_a_functional & dut.u_core.u_slot_dn.u_macro.A_WEN;
  int  slot_dn_a_accesses = 0;
  int  slot_dn_a_writes = 0;

  always @(posedge a_clk) begin
    if (slot_dn_a_functional)
      slot_dn_a_accesses++;
    if (slot_dn_a_write)
      slot_dn_a_writes++;
  end

  // ABORT SELECTION
  // With +abort=core or +abort=line and +element=1 to 5, bist_en falls as that controller issues the first read
  // of the element, and rises again after ABORT_NS. The macros are good, so the restarted run must pass.
  string abort_side = "none";
  int    abort_element = 0;
  bit    abort_line = 1'b0;

  // Controller under abort, and one of its ports
  wire       watch_clk = abort_line ? dut.u_core.u_mbist_line.clk : dut.u_core.u_mbist_core.clk;
  wire       watch_start = abort_line ? dut.u_core.u_mbist_line.start : dut.u_core.u_mbist_core.start;
  wire [2:0] watch_element = abort_line ? dut.u_core.u_mbist_line.element : dut.u_core.u_mbist_core.element;
  wire       watch_second_op = abort_line ? dut.u_core.u_mbist_line.second_op : dut.u_core.u_mbist_core.second_op;
  wire [7:0] watch_address = abort_line ? dut.u_core.u_mbist_line.address : dut.u_core.u_mbist_core.address;
  wire       watch_port_enable = abort_line ? dut.u_core.u_slot_dn.u_bist_a.port_enable :
                                              dut.u_core.gen_column[0].u_column.u_hist0.u_bist.port_enable;
  wire       watch_port_ren = abort_line ? dut.u_core.u_slot_dn.u_bist_a.port_ren :
                                           dut.u_core.gen_column[0].u_column.u_hist0.u_bist.port_ren;

  // Reads that reached the port after its enable fell
  int skipped_reads = 0;
  int skipped_element = -1;

  always @(negedge watch_clk)
    if (watch_port_ren && !watch_port_enable) begin
      skipped_reads++;
      skipped_element = watch_element;
    end

  // ABORT
  // bist_en falls while the controller is on the given operation, and start falls through its synchronizer at
  // the second rising edge after, which registers the next operation. bist_en rises again after ABORT_NS.
  bit operation_reached;

  task automatic abort_after(input int element, input bit second_op, input int address);
    operation_reached = 1'b0;
    fork
      begin
        do @(negedge watch_clk);
        while (!(watch_start && watch_element == 3'(element) && watch_second_op == second_op &&
                 watch_address == 8'(address)));
        operation_reached = 1'b1;
      end
      #(WATCHDOG_NS);
    join_any
    disable fork;
    if (!operation_reached) begin
      fail($sformatf("%s controller did not reach element %0d, second operation %b, address %0d", abort_side,
                     element, second_op, address));
    end else begin
      bist_en = 1'b0;
      $display("bist_en low at %0.1f ns", $realtime);
      #(ABORT_NS);
      if (bist_done !== 1'b0)
        fail("bist_done high with bist_en low");
      bist_en = 1'b1;
      $display("bist_en high at %0.1f ns", $realtime);
    end
  endtask

  // MACRO PORTS
  function automatic int port_width(input string name);
    case (name)
      "slot_dn_a", "slot_dn_b", "slot_up_a", "slot_up_b", "column0_coef", "column1_coef": return 32;
      "column0_hist0", "column0_hist1", "column1_hist0", "column1_hist1": return 48;
      default: return 0;
    endcase
  endfunction

  // Port A of each slot buffer is tested by the line controller, every other port by the core controller.
  function automatic bit line_side(input string name);
    return name == "slot_dn_a" || name == "slot_up_a";
  endfunction

  // FAIL MONITOR
  real fail_rise_ns = -1.0;

  always @(posedge bist_fail)
    if (fail_rise_ns < 0.0)
      fail_rise_ns = $realtime;

  // MAIN
  initial begin : main
    real done_ns;
    int  accesses_before;
    int  writes_before;
    bit  faulty;
    bit  aborted;
    string label;
    void'($value$plusargs("port=%s", fault_port));
    void'($value$plusargs("bit=%d", fault_bit));
    void'($value$plusargs("value=%d", fault_value));
    void'($value$plusargs("abort=%s", abort_side));
    void'($value$plusargs("element=%d", abort_element));
    traffic = $test$plusargs("traffic");
    faulty = fault_port != "none";
    aborted = abort_side != "none";
    abort_line = abort_side == "line";
    label = aborted ? $sformatf("abort %s %0d", abort_side, abort_element) :
                      $sformatf("%s %0d %0d", fault_port, fault_bit, fault_value);
    if (traffic)
      label = {label, " with traffic"};
    if (aborted && abort_side != "core" && abort_side != "line")
      fail($sformatf("no controller %s to abort", abort_side));
    if (aborted && (abort_element < 1 || abort_element > 5))
      fail($sformatf("element %0d has no first read", abort_element));
    if (aborted && faulty)
      fail("abort runs use good macros");
    if (faulty && (port_width(fault_port) == 0 || fault_bit < 0 || fault_bit >= port_width(fault_port)))
      fail($sformatf("no bit %0d on macro port %s", fault_bit, fault_port));
    if (fault_value != 0 && fault_value != 1)
      fail($sformatf("stuck value %0d is not 0 or 1", fault_value));
    fault_armed = 1'b1;
    if (traffic) begin
      scramble_mask = make_scramble_mask();
      make_traffic_commands();
      bist_en = 1'b0;
    end

    // RESET
    rst_n = 1'b0;
    #(20.0 * LINE_PERIOD);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b, bist_fail %b in reset", bist_done, bist_fail));
    @(negedge core_clk);
    rst_n = 1'b1;

    // SLOTS IN USE
    if (traffic) begin
      while (line_superframe < BIST_START_SUPERFRAME - 1 || line_bit < 1000)
        @(negedge a_clk);
      if (line_lock !== 1'b1)
        fail("line_lock low when BIST starts with slots in use");
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail($sformatf("bist_done %b, bist_fail %b with bist_en low", bist_done, bist_fail));
      if (slot_dn_a_writes == 0)
        fail("no extracted word was written to the downstream slot buffer before BIST");
      $display("bist_en high at %0.1f ns, superframe %0d, %0d extracted words written before", $realtime,
               line_superframe, slot_dn_a_writes);
      accesses_before = slot_dn_a_accesses;
      bist_en = 1'b1;
    end

    // ABORT AND RESTART
    // The macro models' outputs start at 0 in this simulation, which element 1 expects, so an abort at element 1
    // is preceded by one at the write after element 2's first read. That leaves a 1 on the output of each macro.
    if (aborted && errors == 0 && abort_element == 1) begin
      abort_after(2, 1'b0, 0);
      if (skipped_reads != 0)
        fail($sformatf("%0d reads reached the port with its enable low on a write", skipped_reads));
    end
    if (aborted && errors == 0) begin
      abort_after(abort_element - 1, abort_element != 1, (abort_element == 4 || abort_element == 5) ? 0 : 255);
      if (skipped_reads != 1 || skipped_element != abort_element)
        fail($sformatf("%0d reads reached the port with its enable low, last in element %0d, one in element %0d expected",
                       skipped_reads, skipped_element, abort_element));
    end

    // BIST
    fork
      wait (bist_done === 1'b1);
      #(WATCHDOG_NS);
    join_any
    disable fork;
    if (bist_done !== 1'b1) begin
      fail($sformatf("bist_done did not rise within %0.0f us", WATCHDOG_NS / 1000.0));
    end else begin
      done_ns = $realtime;
      // bist_fail is sampled 1 ns after bist_done rises, so a flag set on the same line clock edge counts.
      #1;
      $display("bist_done at %0.1f ns, bist_fail %b, first rise of bist_fail at %0.1f ns", done_ns, bist_fail,
               fail_rise_ns);
      if (faulty) begin
        if (bist_fail !== 1'b1)
          fail("bist_fail low when bist_done rose with a stuck read bit");
        if (dut.u_core.u_mbist_core.fail !== !line_side(fault_port))
          fail($sformatf("core controller fail flag %b", dut.u_core.u_mbist_core.fail));
        if (dut.u_core.u_mbist_line.fail !== line_side(fault_port))
          fail($sformatf("line controller fail flag %b", dut.u_core.u_mbist_line.fail));
      end else if (bist_fail !== 1'b0 || fail_rise_ns >= 0.0) begin
        fail($sformatf("bist_fail rose on good macros, core controller fail flag %b, line controller fail flag %b",
                       dut.u_core.u_mbist_core.fail, dut.u_core.u_mbist_line.fail));
      end
      if (traffic)
        $display("%0d functional accesses to port A of the downstream slot buffer from bist_en rising to bist_done",
                 slot_dn_a_accesses - accesses_before);
      #(AFTER_DONE_NS);
      if (bist_done !== 1'b1 || bist_fail !== faulty)
        fail($sformatf("bist_done %b, bist_fail %b did not hold after BIST", bist_done, bist_fail));
    end

    // SLOTS AFTER BIST
    // Four superframes after bist_en falls, the extract slots must have been written again for at least two.
    if (traffic && errors == 0) begin
      @(negedge a_clk);
      bist_en = 1'b0;
      writes_before = slot_dn_a_writes;
      repeat (4 * 1024)
        @(negedge a_clk);
      $display("%0d extracted words written in the four superframes after bist_en fell",
               slot_dn_a_writes - writes_before);
      if (slot_dn_a_writes - writes_before < 8)
        fail("extract slots not written again after BIST");
      if (bist_done !== 1'b1 || bist_fail !== faulty)
        fail($sformatf("bist_done %b, bist_fail %b did not hold after bist_en fell", bist_done, bist_fail));
    end

    if (errors != 0)
      $display("BIST_FAULT FAIL %s: %0d errors", label, errors);
    else
      $display("BIST_FAULT PASS %s", label);
    $finish;
  end

endmodule
