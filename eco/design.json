{
  "top": "wpe",
  "files": [
    "build/eco1/src/rtl/wpe.sv",
    "build/eco1/src/rtl/wpe_cfg_core.sv",
    "build/eco1/src/rtl/wpe_cfg_port.sv",
    "build/eco1/src/rtl/wpe_clock_gate.sv",
    "build/eco1/src/rtl/wpe_dispatch.sv",
    "build/eco1/src/rtl/wpe_frame.sv",
    "build/eco1/src/rtl/wpe_lane.sv",
    "build/eco1/src/rtl/wpe_lane_bank.sv",
    "build/eco1/src/rtl/wpe_lane_context.sv",
    "build/eco1/src/rtl/wpe_lane_in_fifo.sv",
    "build/eco1/src/rtl/wpe_lane_out_fifo.sv",
    "build/eco1/src/rtl/wpe_lane_props.sv",
    "build/eco1/src/rtl/wpe_lane_regfile.sv",
    "build/eco1/src/rtl/wpe_lane_rowbuf.sv",
    "build/eco1/src/rtl/wpe_lane_schedule.sv",
    "build/eco1/src/rtl/wpe_lane_stage1.sv",
    "build/eco1/src/rtl/wpe_lane_token.sv",
    "build/eco1/src/rtl/wpe_lane_word.sv",
    "build/eco1/src/rtl/wpe_learn_bin.sv",
    "build/eco1/src/rtl/wpe_learn_bound.sv",
    "build/eco1/src/rtl/wpe_learn_control.sv",
    "build/eco1/src/rtl/wpe_learn_engine.sv",
    "build/eco1/src/rtl/wpe_learn_node.sv",
    "build/eco1/src/rtl/wpe_learn_queue.sv",
    "build/eco1/src/rtl/wpe_learner.sv",
    "build/eco1/src/rtl/wpe_packer.sv",
    "build/eco1/src/rtl/wpe_predictor.sv",
    "build/eco1/src/rtl/wpe_regs.sv",
    "build/eco1/src/rtl/wpe_reset_sync.sv",
    "build/eco1/src/rtl/wpe_skid.sv",
    "build/eco1/src/rtl/wpe_sram_1p.sv",
    "build/eco1/src/rtl/wpe_sram_2p.sv",
    "build/eco1/src/rtl/wpe_sync2.sv"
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
      "build/eco1/src/model/wpe_model_pkg.sv",
      "build/eco1/src/tb/wpe_tb_group.sv",
      "build/eco1/src/tb/wpe_tb_scoreboard.sv",
      "build/eco1/src/tb/wpe_tb.sv"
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
  "model": "build/eco1/src/model/wpe_model_pkg.sv",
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
