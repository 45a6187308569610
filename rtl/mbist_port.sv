// Local BIST stage of one macro port, with the command registers and the read compare beside the macro.
module mbist_port #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             active,
  input  logic             start,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_address,
  input  logic             bist_value,
  output logic             port_enable,
  output logic             port_men,
  output logic             port_wen,
  output logic             port_ren,
  output logic [7:0]       port_address,
  output logic             port_value,
  input  logic [WIDTH-1:0] read_data,
  output logic             mismatch
);

  localparam int GROUP_BITS = 4;
  localparam int GROUPS = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  logic                         compare_pending;
  logic                         compare_expected;
  logic [GROUPS*GROUP_BITS-1:0] read_padded;
  logic [GROUPS-1:0]            group_difference;
  logic [GROUPS-1:0]            group_mismatch;
  logic                         bist_clk;

  // CLOCK GATE
  // Opened by the controller, which holds active while start is high and for five edges after.
  clock_gate u_bist_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  // COMMAND REGISTERS
  // The enable switches the macro between its functional and BIST pins. It is registered from the
  // controller's start, as the controller's own commands are, so that it falls one edge after start does:
  // the functional side may access the macro from the second edge after start falls.
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_men <= 1'b0;
      port_wen <= 1'b0;
      port_ren <= 1'b0;
      port_address <= 8'd0;
      port_value <= 1'b0;
    end else begin
      port_enable <= start;
      port_men <= bist_men;
      port_wen <= bist_wen;
      port_ren <= bist_ren;
      port_address <= bist_address;
      port_value <= bist_value;
    end
  end

  // READ COMPARE
  // The macro samples a read one edge after port_ren is registered and its output settles after that edge,
  // so the data is compared at the edge after, in groups of 4 bits. The groups stay small because the
  // macro's data comes 5.6 ns after the clock at the slow corner. Bits above WIDTH take the expected value,
  // so they never differ. A read is compared only if the enable was high with it: when start falls, the enable
  // drops one edge ahead of the last command, and the macro does not do that read.
  always_comb begin
    read_padded = {(GROUPS * GROUP_BITS){compare_expected}};
    read_padded[WIDTH-1:0] = read_data;
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_difference[g] = |(read_padded[g*GROUP_BITS +: GROUP_BITS] ^ {GROUP_BITS{compare_expected}});
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      compare_expected <= 1'b0;
      group_mismatch <= '0;
      mismatch <= 1'b0;
    end else begin
      compare_pending <= port_ren & port_enable;
      compare_expected <= port_value;
      group_mismatch <= compare_pending ? group_difference : '0;
      mismatch <= |group_mismatch;
    end
  end

endmodule
