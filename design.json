{
  "top": "ddc",
  "files": [
    "rtl/adc_input.sv",
    "rtl/bb_output.sv",
    "rtl/carry_save_tree.sv",
    "rtl/cfg_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/chfilt.sv",
    "rtl/cic.sv",
    "rtl/cic_section.sv",
    "rtl/clk_div2.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/coef_fifo.sv",
    "rtl/ctrl.sv",
    "rtl/dc_loop.sv",
    "rtl/flag_copy.sv",
    "rtl/frontend.sv",
    "rtl/halfband.sv",
    "rtl/hop_ctrl.sv",
    "rtl/iq_canceller.sv",
    "rtl/iq_correct.sv",
    "rtl/iq_statistics.sv",
    "rtl/mac_pair.sv",
    "rtl/mixer.sv",
    "rtl/nco.sv",
    "rtl/reset_level_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sine_table.sv",
    "rtl/sram_coef.sv",
    "rtl/sram_dline.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_pipe.sv",
    "rtl/ddc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_adc",
      "period_ns": 7.042,
      "target_ns": 7.042
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_tx",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "adc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddc_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/output_scoreboard.sv",
      "tb/port_monitor.sv",
      "tb/ring_host.sv",
      "tb/tx_checker.sv",
      "tb/scan_checker.sv",
      "tb/ddc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=d_mid",
      "+test=d32",
      "+test=hop",
      "+test=resets",
      "+test=reset_sweep",
      "+test=ring",
      "+test=iq",
      "+test=nocommit",
      "+test=tx",
      "+test=ratios",
      "+test=scan +mode=shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/ddc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}