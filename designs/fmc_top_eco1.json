{
  "top": "fmc_top",
  "files": [
    "build/eco1/src/rtl/fmc_pkg.sv",
    "build/eco1/src/rtl/fmc_sync.sv",
    "build/eco1/src/rtl/fmc_reset_sync.sv",
    "build/eco1/src/rtl/fmc_clock_gate.sv",
    "build/eco1/src/rtl/fmc_clock_mux.sv",
    "build/eco1/src/rtl/fmc_sram_1024x32.sv",
    "build/eco1/src/rtl/fmc_lane_buffer.sv",
    "build/eco1/src/rtl/fmc_gate_reader.sv",
    "build/eco1/src/rtl/fmc_accumulator.sv",
    "build/eco1/src/rtl/fmc_half_control.sv",
    "build/eco1/src/rtl/fmc_sample_reader.sv",
    "build/eco1/src/rtl/fmc_predictor.sv",
    "build/eco1/src/rtl/fmc_rice_block.sv",
    "build/eco1/src/rtl/fmc_rice_coder.sv",
    "build/eco1/src/rtl/fmc_packer.sv",
    "build/eco1/src/rtl/fmc_framer.sv",
    "build/eco1/src/rtl/fmc_stream_buffer.sv",
    "build/eco1/src/rtl/fmc_compressor.sv",
    "build/eco1/src/rtl/fmc_group.sv",
    "build/eco1/src/rtl/fmc_sram_512x32.sv",
    "build/eco1/src/rtl/fmc_crc32.sv",
    "build/eco1/src/rtl/fmc_regfile.sv",
    "build/eco1/src/rtl/fmc_tx_sequencer.sv",
    "build/eco1/src/rtl/fmc_deskew.sv",
    "build/eco1/src/rtl/fmc_merger.sv",
    "build/eco1/src/rtl/fmc_frame_output.sv",
    "build/eco1/src/rtl/fmc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "lane_clk0",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "lane_clk1",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "lane_clk2",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "lane_clk3",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "scan_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fmc_top_tb",
    "files": [
      "build/eco1/src/tb/fmc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases/top"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=settings",
      "+test=stall",
      "+test=marker",
      "+test=ready",
      "+test=contend",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=txchange",
      "+test=registers",
      "+test=cutshort",
      "+test=phases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fmc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "fmc_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fmc_top/config.mk",
    "sdc": [
      "sdc/fmc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
