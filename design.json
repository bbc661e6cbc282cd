{
  "top": "wpe",
  "files": [
    "rtl/wpe.sv",
    "rtl/wpe_cfg_core.sv",
    "rtl/wpe_cfg_port.sv",
    "rtl/wpe_clock_gate.sv",
    "rtl/wpe_dispatch.sv",
    "rtl/wpe_frame.sv",
    "rtl/wpe_lane.sv",
    "rtl/wpe_lane_bank.sv",
    "rtl/wpe_lane_context.sv",
    "rtl/wpe_lane_in_fifo.sv",
    "rtl/wpe_lane_out_fifo.sv",
    "rtl/wpe_lane_props.sv",
    "rtl/wpe_lane_regfile.sv",
    "rtl/wpe_lane_rowbuf.sv",
    "rtl/wpe_lane_schedule.sv",
    "rtl/wpe_lane_stage1.sv",
    "rtl/wpe_lane_token.sv",
    "rtl/wpe_lane_word.sv",
    "rtl/wpe_learn_bin.sv",
    "rtl/wpe_learn_bound.sv",
    "rtl/wpe_learn_control.sv",
    "rtl/wpe_learn_engine.sv",
    "rtl/wpe_learn_node.sv",
    "rtl/wpe_learn_queue.sv",
    "rtl/wpe_learner.sv",
    "rtl/wpe_packer.sv",
    "rtl/wpe_predictor.sv",
    "rtl/wpe_regs.sv",
    "rtl/wpe_reset_sync.sv",
    "rtl/wpe_skid.sv",
    "rtl/wpe_sram_1p.sv",
    "rtl/wpe_sram_2p.sv",
    "rtl/wpe_sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wpe_tb",
    "files": [
      "model/wpe_model_pkg.sv",
      "tb/wpe_tb_group.sv",
      "tb/wpe_tb_scoreboard.sv",
      "tb/wpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=streams +seed=2",
      "+test=single",
      "+test=learn +seed=3",
      "+test=drops +seed=4",
      "+test=commit +seed=5",
      "+test=resets +seed=6",
      "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=bins +seed=8",
      "+test=bypass +seed=9",
      "+test=tokens +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wpe_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_lane_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ISO/IEC 18181-1, JPEG XL image coding system, Part 1"
    ]
  }
}
