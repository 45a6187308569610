// Sixteen fourth-order CIC decimators by 16, one shared adder chain serving each microphone in its slot.
module cic_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  divider_count,
  input  logic [15:0] pdm_bits,
  input  logic        pdm_bits_valid,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [22:0] fifo_data
);

  logic [3:0]        slot;
  logic [15:0][16:0] integrator1;  // by microphone
  logic [15:0][16:0] integrator2;
  logic [15:0][16:0] integrator3;
  logic [15:0][16:0] integrator4;
  logic [15:0][16:0] delay1;
  logic [15:0][16:0] delay2;
  logic [15:0][16:0] delay3;
  logic [15:0][16:0] delay4;

  logic        request;
  logic [15:0] request_bits;
  logic        request_quarter_end;
  logic [1:0]  request_quarter;
  logic        sweep;
  logic [15:0] sweep_bits;
  logic        sweep_quarter_end;
  logic [1:0]  sweep_quarter;
  logic        comb_sweep;
  logic        comb_quarter_end;
  logic [1:0]  comb_quarter;
  logic [3:0]  comb_microphone;
  logic [3:0]  quarters_seen;
  logic        word_valid;
  logic [22:0] word;

  logic [16:0] sum1;
  logic [16:0] sum2;
  logic [16:0] sum3;
  logic [16:0] sum4;
  logic [16:0] difference1;
  logic [16:0] difference2;
  logic [16:0] difference3;
  logic [16:0] difference4;
  logic        comb_update;
  logic [16:0] comb_input;
  logic [3:0][67:0] integrator_data;  // by group of four microphones
  logic [50:0] delay_data;

  // PERIOD REQUEST
  // pdm_bits_valid comes with divider_count at 16 (p + 1) + 5 for period p, so a count of 0 in bits 7:4
  // marks the last period of a quarter, and bits 9:8 minus one give that quarter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      request <= 1'b0;
      request_bits <= '0;
      request_quarter_end <= 1'b0;
      request_quarter <= '0;
    end else begin
      slot <= slot + 4'd1;
      if (pdm_bits_valid) begin
        request <= 1'b1;
        request_bits <= pdm_bits;
        request_quarter_end <= (divider_count[7:4] == 4'd0);
        request_quarter <= divider_count[9:8] - 2'd1;
      end else if (slot == 4'd15) begin
        request <= 1'b0;
      end
    end
  end

  // SWEEP CONTROL
  // A sweep visits microphones 0 to 15 in order, one a cycle, starting at slot 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= 1'b0;
      sweep_bits <= '0;
      sweep_quarter_end <= 1'b0;
      sweep_quarter <= '0;
      comb_sweep <= 1'b0;
      comb_quarter_end <= 1'b0;
      comb_quarter <= '0;
      comb_microphone <= '0;
    end else begin
      if (slot == 4'd15) begin
        sweep <= request;
        sweep_bits <= request_bits;
        sweep_quarter_end <= request_quarter_end;
        sweep_quarter <= request_quarter;
      end else begin
        sweep_bits <= {1'b0, sweep_bits[15:1]};
      end
      comb_sweep <= sweep;
      comb_quarter_end <= sweep_quarter_end;
      comb_quarter <= sweep_quarter;
      comb_microphone <= slot;
    end
  end

  // INTEGRATORS
  assign sum1 = integrator1[slot] + {16'd0, sweep_bits[0]};
  assign sum2 = integrator2[slot] + sum1;
  assign sum3 = integrator3[slot] + sum2;
  assign sum4 = integrator4[slot] + sum3;

  // COMBS
  // A microphone's comb runs one cycle after its integrators, on the value they just stored. That value is
  // kept in comb_input, because a second read port on integrator4 costs more power than 17 flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_input <= '0;
    end else begin
      comb_input <= sweep ? sum4 : integrator4[slot];
    end
  end

  assign comb_update = comb_sweep & comb_quarter_end;
  assign difference1 = comb_input - delay1[comb_microphone];
  assign difference2 = difference1 - delay2[comb_microphone];
  assign difference3 = difference2 - delay3[comb_microphone];
  assign difference4 = difference3 - delay4[comb_microphone];

  // WRITE DATA ISOLATION
  // A gated flop idles with its clock low, so its master latch is open and every change at D still costs
  // power. The shared write data is held at zero away from the microphones that can take it.
  for (genvar g = 0; g < 4; g++) begin : g_integrator_data
    assign integrator_data[g] = (sweep && slot[3:2] == 2'(g)) ? {sum4, sum3, sum2, sum1} : '0;
  end

  assign delay_data = comb_update ? {difference3, difference2, difference1} : '0;

  // MICROPHONE STATE
  // Each microphone's integrators are clocked only in its own slot of a sweep, and its delays only when its
  // comb runs at a quarter end.
  for (genvar m = 0; m < 16; m++) begin : g_microphone
    logic integrator_enable;
    logic integrator_clk;
    logic delay_enable;
    logic delay_clk;
    logic [4:1][16:0] integrator;
    logic [4:1][16:0] delay;

    assign integrator_enable = sweep & (slot == 4'(m));
    assign delay_enable = comb_update & (comb_microphone == 4'(m));

    clock_gate u_integrator_gate (
      .clk       (clk),
      .enable    (integrator_enable),
      .scan_en   (scan_en),
      .gated_clk (integrator_clk)
    );

    clock_gate u_delay_gate (
      .clk       (clk),
      .enable    (delay_enable),
      .scan_en   (scan_en),
      .gated_clk (delay_clk)
    );

    always_ff @(posedge integrator_clk or negedge rst_n) begin
      if (!rst_n) begin
        integrator <= '0;
      end else begin
        integrator <= integrator_data[m / 4];
      end
    end

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay <= '0;
      end else begin
        delay <= {delay_data, integrator[4]};
      end
    end

    assign integrator1[m] = integrator[1];
    assign integrator2[m] = integrator[2];
    assign integrator3[m] = integrator[3];
    assign integrator4[m] = integrator[4];
    assign delay1[m] = delay[1];
    assign delay2[m] = delay[2];
    assign delay3[m] = delay[3];
    assign delay4[m] = delay[4];
  end

  // OUTPUT WORDS
  // The first eight quarters after a line reset are not sent. The first four still include the zero state.
  // The next four reach back into the first TDM frame, which has no mic_clk rising edge at a count of 0 and
  // no tdm_fsync, so a microphone that follows the frame sync can change its phase when the second frame starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarters_seen <= '0;
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= comb_update & quarters_seen[3];
      word <= {comb_quarter, comb_microphone, difference4};
      if (comb_update && comb_microphone == 4'd15 && !quarters_seen[3]) begin
        quarters_seen <= quarters_seen + 4'd1;
      end
    end
  end

  assign fifo_write = word_valid & ~fifo_full;
  assign fifo_data = word;

endmodule
