`verilator_config
tracing_off -scope "activity_top.bench"
tracing_on -scope "activity_top.bench.dut.*"
