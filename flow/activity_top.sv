// Chip testbench with a waveform of the chip over one window of a run.
module activity_top;

  kenora_tb bench ();

  // Without +dump_file the run is the bench's own; its FIGURE lines give the window for a second run, which
  // ends with the window, since Verilator ignores $dumpoff.
  initial begin
    string dump_file;
    longint from_ns;
    longint to_ns;

    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("from_ns=%d", from_ns) || !$value$plusargs("to_ns=%d", to_ns))
        $fatal(1, "activity_top needs +from_ns and +to_ns with +dump_file");
      $dumpfile(dump_file);
      #(from_ns * 1ns);
      $dumpvars;
      #((to_ns - from_ns) * 1ns);
      $display("ACTIVITY dumped %0d ns to %0d ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule
