{
  "top": "kenora_chip",
  "files": [
    "rtl/pad_input.sv",
    "rtl/pad_output.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/test_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/mbist_port.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/clock_reset.sv",
    "rtl/superframe_lock.sv",
    "rtl/clock_divider.sv",
    "rtl/line_framer.sv",
    "rtl/slot_scheduler.sv",
    "rtl/slot_line_port.sv",
    "rtl/slot_core_engine.sv",
    "rtl/pdm_capture.sv",
    "rtl/cic_decimator.sv",
    "rtl/async_fifo.sv",
    "rtl/cic_fifo.sv",
    "rtl/tdm_fifo.sv",
    "rtl/coefficient_table.sv",
    "rtl/decimation_sequencer.sv",
    "rtl/carry_save_adder.sv",
    "rtl/booth_multiplier.sv",
    "rtl/prefix_adder_48.sv",
    "rtl/mac_column.sv",
    "rtl/tdm_port.sv",
    "rtl/mbist_controller.sv",
    "rtl/kenora_core.sv",
    "rtl/kenora_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5188,
      "target_ns": 7.5188
    },
    {
      "port": "a_clk",
      "period_ns": 20.3451,
      "target_ns": 20.3451
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kenora_tb",
    "files": [
      "tb/kenora_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=discovery",
      "+test=last_node",
      "+test=offsets",
      "+test=line_reset",
      "+test=core_reset",
      "+test=clock_gap",
      "+test=sync_errors",
      "+test=crc_errors",
      "+test=bist",
      "+test=slot_limits",
      "+test=chip_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kenora_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kenora_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
