{
  "top": "matutum_amo",
  "files": [
    "rtl/amo_address_map.sv",
    "rtl/amo_ahb_slave.sv",
    "rtl/amo_alu.sv",
    "rtl/amo_async_fifo.sv",
    "rtl/amo_bank_state.sv",
    "rtl/amo_batch_table.sv",
    "rtl/amo_clock_gate.sv",
    "rtl/amo_clock_mux.sv",
    "rtl/amo_clock_select.sv",
    "rtl/amo_dram_command.sv",
    "rtl/amo_free_list.sv",
    "rtl/amo_inflight_table.sv",
    "rtl/amo_intake.sv",
    "rtl/amo_merge_buffer.sv",
    "rtl/amo_pass_through.sv",
    "rtl/amo_rate_control.sv",
    "rtl/amo_read_return.sv",
    "rtl/amo_register_bridge.sv",
    "rtl/amo_registers.sv",
    "rtl/amo_request_fifo.sv",
    "rtl/amo_reset_sync.sv",
    "rtl/amo_response.sv",
    "rtl/amo_response_fifo.sv",
    "rtl/amo_scheduler.sv",
    "rtl/amo_sram_256x128.sv",
    "rtl/amo_sram_256x32.sv",
    "rtl/amo_sram_256x64.sv",
    "rtl/amo_sram_64x256.sv",
    "rtl/amo_sync.sv",
    "rtl/matutum_amo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "phy_clk_high",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "phy_clk_low",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "matutum_amo_tb",
    "files": [
      "model/amo_reference_pkg.sv",
      "model/amo_reference.sv",
      "tb/amo_dfi_model.sv",
      "tb/amo_request_driver.sv",
      "tb/amo_response_monitor.sv",
      "tb/amo_ahb_master.sv",
      "tb/matutum_amo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=workload_low",
      "+test=hot_sector",
      "+test=hot_row",
      "+test=row_conflict",
      "+test=alu_ops",
      "+test=rate_change",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=full",
      "+test=latency",
      "+test=refresh"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/amo_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/high_rate.sdc"
    ]
  },
  "goal": {
    "figure": "bench_intake_cycles_per_atomic",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "DDR SDRAM controller design and verification (thesis), address-mapping chapter"
    ]
  }
}
