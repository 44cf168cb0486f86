{
  "top": "pnm",
  "files": [
    "rtl/pnm_pkg.sv",
    "rtl/pnm.sv",
    "rtl/pnm_acc.sv",
    "rtl/pnm_acc_control.sv",
    "rtl/pnm_acc_datapath.sv",
    "rtl/pnm_acc_output.sv",
    "rtl/pnm_acc_result.sv",
    "rtl/pnm_acc_rxmer.sv",
    "rtl/pnm_acc_spectrum.sv",
    "rtl/pnm_acc_sweep.sv",
    "rtl/pnm_ctrl.sv",
    "rtl/pnm_ctrl_bridge.sv",
    "rtl/pnm_fft.sv",
    "rtl/pnm_fft_butterfly.sv",
    "rtl/pnm_fft_cmul.sv",
    "rtl/pnm_fft_delay_control.sv",
    "rtl/pnm_fft_position.sv",
    "rtl/pnm_fft_stage1.sv",
    "rtl/pnm_fft_stage2.sv",
    "rtl/pnm_fft_stage3.sv",
    "rtl/pnm_fft_stage4.sv",
    "rtl/pnm_fft_stage5.sv",
    "rtl/pnm_fft_stage6.sv",
    "rtl/pnm_fft_stage_flop.sv",
    "rtl/pnm_fft_table512.sv",
    "rtl/pnm_fft_table64.sv",
    "rtl/pnm_fft_twiddle.sv",
    "rtl/pnm_fft_twiddle1.sv",
    "rtl/pnm_fft_w8.sv",
    "rtl/pnm_hist.sv",
    "rtl/pnm_input.sv",
    "rtl/pnm_mag.sv",
    "rtl/pnm_reset.sv",
    "rtl/pnm_sram_128x64.sv",
    "rtl/pnm_sram_256x128.sv",
    "rtl/pnm_sram_256x64.sv",
    "rtl/pnm_sram_64x256.sv",
    "rtl/pnm_sram_rf_128x64.sv",
    "rtl/pnm_sram_rf_64x64.sv",
    "rtl/pnm_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_axi",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pnm_tb",
    "files": [
      "tb/pnm_tb_pkg.sv",
      "tb/pnm_tb_axi.sv",
      "tb/pnm_tb_dma.sv",
      "tb/pnm_tb_demod.sv",
      "tb/pnm_tb_source.sv",
      "tb/pnm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=average",
      "+test=gaps +seed=2",
      "+test=rxmer",
      "+test=drain",
      "+test=hist",
      "+test=registers",
      "+test=resets",
      "+test=random_reset +seed=1",
      "+test=random_reset +seed=2",
      "+test=overflow",
      "+test=hazards"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pnm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/pnm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spectrum_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}