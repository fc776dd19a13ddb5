{
  "top": "vmu_top",
  "files": [
    "rtl/vmu_pkg.sv",
    "rtl/vmu_top.sv",
    "rtl/vmu_reset_sync.sv",
    "rtl/vmu_sync.sv",
    "rtl/vmu_apb_regs.sv",
    "rtl/vmu_axi_master.sv",
    "rtl/vmu_cmd_queue.sv",
    "rtl/vmu_access_unit.sv",
    "rtl/vmu_refill_ahead.sv",
    "rtl/vmu_request_xbar.sv",
    "rtl/vmu_far_link.sv",
    "rtl/vmu_return_arbiter.sv",
    "rtl/vmu_load_queue.sv",
    "rtl/vmu_segment_buffer.sv",
    "rtl/vmu_corner_turn.sv",
    "rtl/vmu_store_queue.sv",
    "rtl/vmu_write_queue.sv",
    "rtl/vmu_ldq_ram.sv",
    "rtl/vmu_sdq_ram.sv",
    "rtl/vmu_bank.sv",
    "rtl/vmu_bank_input.sv",
    "rtl/vmu_bank_lookup.sv",
    "rtl/vmu_bank_pending.sv",
    "rtl/vmu_bank_replay.sv",
    "rtl/vmu_bank_data.sv",
    "rtl/vmu_bank_store.sv",
    "rtl/vmu_bank_return.sv",
    "rtl/vmu_data_ram.sv",
    "rtl/vmu_tag_ram.sv",
    "rtl/vmu_replay_ram.sv",
    "rtl/vmu_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vmu_tb",
    "files": [
      "tests/vmu_tb_pkg.sv",
      "tests/axi_memory.sv",
      "tests/apb_master.sv",
      "tests/vmu_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=ordering",
      "+test=capacity",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=axi_errors",
      "+test=apb_traffic",
      "+test=workload",
      "+test=random +seed=1",
      "+test=victim_race",
      "+test=reset_axi_hold",
      "+test=reset_write_order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vmu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "vmu_bank",
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vmu_top/config.mk",
    "sdc": [
      "constraints/vmu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_load_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
