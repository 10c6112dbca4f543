{
  "top": "zapala_srp",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_inverter.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/delay_cell.sv",
    "build/eco/src/rtl/synchronizer.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/pad_in.sv",
    "build/eco/src/rtl/pad_out.sv",
    "build/eco/src/rtl/pad_supply.sv",
    "build/eco/src/rtl/sram_1024x32.sv",
    "build/eco/src/rtl/sram_1024x64.sv",
    "build/eco/src/rtl/stagger_unit.sv",
    "build/eco/src/rtl/rx_capture.sv",
    "build/eco/src/rtl/rx_fifo.sv",
    "build/eco/src/rtl/mask_unit.sv",
    "build/eco/src/rtl/compare_unit.sv",
    "build/eco/src/rtl/misr_unit.sv",
    "build/eco/src/rtl/fail_buffer.sv",
    "build/eco/src/rtl/compactor.sv",
    "build/eco/src/rtl/fail_stats.sv",
    "build/eco/src/rtl/spi_slave.sv",
    "build/eco/src/rtl/host_regs.sv",
    "build/eco/src/rtl/status_out.sv",
    "build/eco/src/rtl/srp_core.sv",
    "build/eco/src/rtl/zapala_srp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rx_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zapala_srp_tb",
    "files": [
      "build/eco/src/tb/zapala_srp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=burst",
      "+test=log",
      "+test=collisions",
      "+test=signatures",
      "+test=stop",
      "+test=resets",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zapala_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/zapala_srp/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/capture.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
