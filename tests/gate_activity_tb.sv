`timescale 1ns/1ps

module gate_activity_monitor (
  input logic clk,
  input logic gated_clk
);

  string   name = $sformatf("%m");
  string   stuck_gate;
  longint  clock_edges = 0;
  longint  gated_edges = 0;
  longint  settled_edges = 0;
  bit      passed = 1'b0;
  realtime rise_time = 0.0;
  realtime last_time = 0.0;

  // current run of edges
  longint  run_edges = 0;
  realtime run_start = 0.0;
  realtime run_period = 0.0;
  bit      run_passed = 1'b0;

  // BAD INPUT
  // The named gate's enable is held high from time zero, as a mutant that leaves it open would. The upward
  // name clock_gate.enable reaches the gate that this monitor is bound into.
  initial begin
    if ($value$plusargs("stuck_gate=%s", stuck_gate) && stuck_gate == name)
      force clock_gate.enable = 1'b1;
  end

  // RUNS
  function automatic longint picoseconds(input realtime t);
    return longint'(t * 1000.0);
  endfunction

  function automatic void close_run();
    if (run_edges > 0)
      $display("GATE_RUN %s %0d %0d %0d %0d", name, picoseconds(run_start), picoseconds(last_time), run_edges,
               run_passed);
    run_edges = 0;
  endfunction

  // A run also ends where the clock period moves by more than 2 ps, so that its edges can be placed in time
  // from its first and last edge alone.
  function automatic void settle(input realtime t, input bit outcome);
    realtime interval;
    interval = t - last_time;
    if (run_edges > 0 && outcome != run_passed)
      close_run();
    if (run_edges > 1 && (interval > run_period + 0.002 || interval < run_period - 0.002))
      close_run();

    if (run_edges == 0) begin
      run_start = t;
      run_passed = outcome;
    end else if (run_edges == 1) begin
      run_period = interval;
    end
    run_edges++;
    last_time = t;
    settled_edges++;
  endfunction

  // EDGES
  always @(posedge gated_clk) begin
    gated_edges++;
    passed = 1'b1;
  end

  always @(posedge clk) begin
    clock_edges++;
    rise_time = $realtime;
  end

  // A passed edge rises a delta after its clk edge, so the outcome of an edge is taken at the falling edge.
  always @(negedge clk) begin
    if (clock_edges > settled_edges) begin
      settle(rise_time, passed);
      passed = 1'b0;
    end
  end

  final begin
    if (clock_edges > settled_edges)
      settle(rise_time, passed);
    close_run();
    $display("GATE_TOTAL %s %0d %0d", name, clock_edges, gated_edges);
  end

endmodule

module gate_activity_tb;

  kenora_tb bench ();

  bind clock_gate gate_activity_monitor monitor (
    .clk       (clk),
    .gated_clk (gated_clk)
  );

endmodule
