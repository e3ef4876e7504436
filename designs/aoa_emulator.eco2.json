{
  "top": "aoa_emulator",
  "files": [
    "build/aoa_emulator/eco2/src/rtl/common/cordic_rotator.sv",
    "build/aoa_emulator/eco2/src/rtl/common/synchronizer.sv",
    "build/aoa_emulator/eco2/src/rtl/common/clock_gate.sv",
    "build/aoa_emulator/eco2/src/rtl/common/ddr_pin.sv",
    "build/aoa_emulator/eco2/src/rtl/common/sram_1p_64x64.sv",
    "build/aoa_emulator/eco2/src/rtl/common/sram_1p_512x64.sv",
    "build/aoa_emulator/eco2/src/rtl/common/sram_1p_512x32.sv",
    "build/aoa_emulator/eco2/src/rtl/common/sram_2p_256x32.sv",
    "build/aoa_emulator/eco2/src/rtl/element/ddr_output.sv",
    "build/aoa_emulator/eco2/src/rtl/element/frame_buffers.sv",
    "build/aoa_emulator/eco2/src/rtl/element/host_port.sv",
    "build/aoa_emulator/eco2/src/rtl/element/lane_fifo.sv",
    "build/aoa_emulator/eco2/src/rtl/element/path_cache.sv",
    "build/aoa_emulator/eco2/src/rtl/element/path_projector.sv",
    "build/aoa_emulator/eco2/src/rtl/element/stream_reader.sv",
    "build/aoa_emulator/eco2/src/rtl/element/tap_accumulator.sv",
    "build/aoa_emulator/eco2/src/rtl/element/template_port.sv",
    "build/aoa_emulator/eco2/src/rtl/element/aoa_element.sv",
    "build/aoa_emulator/eco2/src/rtl/top/axi_lite_slave.sv",
    "build/aoa_emulator/eco2/src/rtl/top/config_bridge.sv",
    "build/aoa_emulator/eco2/src/rtl/top/frame_sequencer.sv",
    "build/aoa_emulator/eco2/src/rtl/top/lane_controller.sv",
    "build/aoa_emulator/eco2/src/rtl/top/path_tracker.sv",
    "build/aoa_emulator/eco2/src/rtl/top/reset_controller.sv",
    "build/aoa_emulator/eco2/src/rtl/top/segment_scanner.sv",
    "build/aoa_emulator/eco2/src/rtl/top/aoa_emulator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "lane_clk",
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
    },
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aoa_emulator_tb",
    "files": [
      "build/aoa_emulator/eco2/src/model/aoa_model_pkg.sv",
      "build/aoa_emulator/eco2/src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
      "build/aoa_emulator/eco2/src/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv",
      "build/aoa_emulator/eco2/src/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
      "build/aoa_emulator/eco2/src/tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv",
      "build/aoa_emulator/eco2/src/tb/aoa_emulator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lane_phase",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_lane",
      "+test=host_state",
      "+test=host_access",
      "+test=review",
      "+test=reset_min_list +masks=1,3 +stop_masks=1 +seed=3",
      "+test=reset_min_list +masks=2,6 +stop_masks=2 +seed=5",
      "+test=reset_min_list +masks=4,7 +stop_masks=4 +seed=7",
      "+test=frame_restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/aoa_emulator/eco2/src/model/aoa_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "aoa_element"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/aoa_emulator.func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
