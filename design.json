{
  "top": "plr_chip",
  "files": [
    "rtl/plr_pkg.sv",
    "rtl/plr_accum_mgr.sv",
    "rtl/plr_chip.sv",
    "rtl/plr_clk_rst.sv",
    "rtl/plr_clock_gate.sv",
    "rtl/plr_clock_mux.sv",
    "rtl/plr_core.sv",
    "rtl/plr_hop_sched.sv",
    "rtl/plr_lane.sv",
    "rtl/plr_lane_accumulate.sv",
    "rtl/plr_lane_code.sv",
    "rtl/plr_loop.sv",
    "rtl/plr_loop_decim.sv",
    "rtl/plr_loop_discrim.sv",
    "rtl/plr_loop_filter.sv",
    "rtl/plr_loop_latency.sv",
    "rtl/plr_loop_queue.sv",
    "rtl/plr_loop_ratio.sv",
    "rtl/plr_meas_fifo.sv",
    "rtl/plr_regs.sv",
    "rtl/plr_reset_sync.sv",
    "rtl/plr_sample_if.sv",
    "rtl/plr_spi.sv",
    "rtl/plr_sram_256x32.sv",
    "rtl/plr_sram_256x48.sv",
    "rtl/plr_sram_2p_256x32.sv",
    "rtl/plr_sram_64x64.sv",
    "rtl/plr_sync.sv",
    "rtl/plr_timebase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "smp_clk",
      "period_ns": 30.075,
      "target_ns": 30.075
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "plr_tb",
    "files": [
      "tb/plr_tb_source.sv",
      "tb/plr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hop +seed=1",
      "+test=hop +seed=2",
      "+test=track",
      "+test=registers",
      "+test=fifo",
      "+test=core_reset",
      "+test=settings",
      "+test=restart",
      "+test=resets +seed=1",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/plr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}