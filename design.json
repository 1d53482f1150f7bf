{
  "top": "napoli",
  "files": [
    "rtl/above_motion_buffer.sv",
    "rtl/above_warp_buffer.sv",
    "rtl/apb_registers.sv",
    "rtl/block_sequencer.sv",
    "rtl/candidate_rank.sv",
    "rtl/candidate_stack.sv",
    "rtl/clock_gate.sv",
    "rtl/config_sync.sv",
    "rtl/header_queue.sv",
    "rtl/left_context.sv",
    "rtl/left_warp_context.sv",
    "rtl/list_output.sv",
    "rtl/motion_update.sv",
    "rtl/mv_bank.sv",
    "rtl/napoli.sv",
    "rtl/reset_sync.sv",
    "rtl/spatial_scan.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_2ff.sv",
    "rtl/temporal_buffer.sv",
    "rtl/warp_bank.sv",
    "rtl/warp_extend.sv",
    "rtl/warp_gain.sv",
    "rtl/warp_lane.sv",
    "rtl/warp_rank.sv",
    "rtl/warp_solver.sv",
    "rtl/warp_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "napoli_tb",
    "files": [
      "tb/napoli_model.sv",
      "tb/napoli_stimulus.sv",
      "tb/napoli_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +verilator+quiet",
      "+test=zorder +seed=1 +verilator+quiet",
      "+test=gaps +seed=1 +verilator+quiet",
      "+test=consumer_stall +seed=1 +verilator+quiet",
      "+test=config +seed=1 +verilator+quiet",
      "+test=stalls +seed=1 +verilator+quiet",
      "+test=bank +seed=1 +verilator+quiet",
      "+test=large +seed=1 +verilator+quiet",
      "+test=resets +seed=1 +verilator+quiet",
      "+test=apb +seed=1 +verilator+quiet",
      "+test=eco +seed=1 +verilator+quiet",
      "+test=warp_bank +seed=1 +verilator+quiet"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/napoli_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_list_interval_cycles",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
