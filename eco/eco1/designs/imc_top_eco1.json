{
  "top": "imc_top",
  "files": [
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/lane_rx.sv",
    "build/eco1/src/rtl/eb_write.sv",
    "build/eco1/src/rtl/eb_read.sv",
    "build/eco1/src/rtl/elastic_buffer.sv",
    "build/eco1/src/rtl/coef_bank.sv",
    "build/eco1/src/rtl/tap_window.sv",
    "build/eco1/src/rtl/booth_rows.sv",
    "build/eco1/src/rtl/csa_tree.sv",
    "build/eco1/src/rtl/fir.sv",
    "build/eco1/src/rtl/imc_lane.sv",
    "build/eco1/src/rtl/request_handshake.sv",
    "build/eco1/src/rtl/ahb_slave.sv",
    "build/eco1/src/rtl/saturating_step.sv",
    "build/eco1/src/rtl/regs.sv",
    "build/eco1/src/rtl/deskew.sv",
    "build/eco1/src/rtl/acq_out.sv",
    "build/eco1/src/rtl/swap_ctrl.sv",
    "build/eco1/src/rtl/sram_coef.sv",
    "build/eco1/src/rtl/sram_block.sv",
    "build/eco1/src/rtl/coef_slice.sv",
    "build/eco1/src/rtl/coef_loader.sv",
    "build/eco1/src/rtl/signed_multiplier.sv",
    "build/eco1/src/rtl/decimator.sv",
    "build/eco1/src/rtl/estimator.sv",
    "build/eco1/src/rtl/imc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx0_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx1_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx2_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx3_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx4_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx5_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx6_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx7_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imc_top_tb",
    "files": [
      "build/eco1/src/tb/imc_tb_pkg.sv",
      "build/eco1/src/tb/lane_source.sv",
      "build/eco1/src/tb/ahb_master.sv",
      "build/eco1/src/tb/acq_checker.sv",
      "build/eco1/src/tb/imc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fir_golden"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=deskew +seed=2",
      "+test=deskew +seed=3 +marker=66",
      "+test=resets +seed=4",
      "+test=reset_min +seed=5",
      "+test=ahb,golden +seed=6",
      "+test=swap +seed=7",
      "+test=estimator +seed=8",
      "+test=lane_errors +seed=9",
      "+test=restart +seed=10",
      "+test=swap_idle +seed=11",
      "+test=valid_power_up,valid_record_armed,valid_cancel,valid_reset_record,valid_reset_settling,valid_host_reset,valid_estimator,valid_swap_now_alone +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/imc_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tests/models/fakeram_256x128.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "tests/models/fakeram_256x64.v"
    },
    {
      "name": "imc_lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/imc_top/config.mk",
    "sdc": [
      "constraints/imc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
