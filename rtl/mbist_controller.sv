// March C- memory BIST controller driving the BIST ports of its macros in parallel. Each macro port has a
// local BIST stage (mbist_port) that registers these commands beside the macro, compares the read data there
// and returns one mismatch flag.
module mbist_controller #(
  parameter int PORTS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  output logic             active,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [7:0]       bist_address,
  output logic             bist_value,
  input  logic [PORTS-1:0] mismatch,
  output logic             done,
  output logic             fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  // The last read's mismatch flag reaches the fail flag 5 edges after its command is registered
  // (mbist_port), so done rises one edge after that.
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;
  // The ports' stages settle on the fifth edge after start falls, when their last register (compare_expected)
  // takes the idle command's value, so the gates stay open for five edges after start.
  localparam logic [2:0] SETTLE_CYCLES = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISHED
  } state_t;

  state_t                       state;
  logic [2:0]                   element;   // 0 {w0}, 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 {r0}
  logic [7:0]                   address;
  logic                         second_op; // write half of a read-write element
  logic                         descending;
  logic                         single_op;
  logic                         op_read;
  logic                         op_value;
  logic                         last_address;
  logic                         last_op;
  logic [2:0]                   drain_count;
  logic [2:0]                   settle_count;
  logic                         bist_clk;

  // MARCH ELEMENT DECODE
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign single_op = (element == 3'd0) | (element == LAST_ELEMENT);
  assign op_read = (element != 3'd0) & ~second_op;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_op = single_op | second_op;

  // Reads expect 1 in elements 2 and 4; writes store 1 in elements 1 and 3.
  always_comb begin
    if (op_read) begin
      op_value = (element == 3'd2) | (element == 3'd4);
    end else begin
      op_value = (element == 3'd1) | (element == 3'd3);
    end
  end

  // CLOCK GATE
  // The same enable clocks the ports' stages.
  assign active = start | (settle_count != 3'd0);

  clock_gate u_bist_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  // The gate is closed once the count is zero and start is low, so the count never wraps.
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 3'd0;
    end else if (start) begin
      settle_count <= SETTLE_CYCLES;
    end else begin
      settle_count <= settle_count - 1'b1;
    end
  end

  // SEQUENCER
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
      drain_count <= 3'd0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          element <= 3'd0;
          address <= 8'd0;
          second_op <= 1'b0;
          if (start) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (!start) begin
            state <= IDLE;
          end else if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              state <= DRAIN;
              drain_count <= DRAIN_CYCLES;
            end else begin
              element <= element + 1'b1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
            end
          end
        end

        // Wait for the last read's mismatch flag to reach the fail flag
        DRAIN: begin
          if (!start) begin
            state <= IDLE;
          end else if (drain_count != 3'd0) begin
            drain_count <= drain_count - 1'b1;
          end else begin
            state <= FINISHED;
            done <= 1'b1;
          end
        end

        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

  // MACRO CONTROLS
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_address <= 8'd0;
      bist_value <= 1'b0;
    end else begin
      bist_men <= (state == RUN) & start;
      bist_wen <= (state == RUN) & start & ~op_read;
      bist_ren <= (state == RUN) & start & op_read;
      bist_address <= address;
      bist_value <= op_value;
    end
  end

  // FAIL FLAG
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (|mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
