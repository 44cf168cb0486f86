{
  "top": "pnm",
  "files": [
    "build/round/src/rtl/pnm_pkg.sv",
    "build/round/src/rtl/pnm.sv",
    "build/round/src/rtl/pnm_acc.sv",
    "build/round/src/rtl/pnm_acc_control.sv",
    "build/round/src/rtl/pnm_acc_datapath.sv",
    "build/round/src/rtl/pnm_acc_output.sv",
    "build/round/src/rtl/pnm_acc_result.sv",
    "build/round/src/rtl/pnm_acc_rxmer.sv",
    "build/round/src/rtl/pnm_acc_spectrum.sv",
    "build/round/src/rtl/pnm_acc_sweep.sv",
    "build/round/src/rtl/pnm_ctrl.sv",
    "build/round/src/rtl/pnm_ctrl_bridge.sv",
    "build/round/src/rtl/pnm_fft.sv",
    "build/round/src/rtl/pnm_fft_butterfly.sv",
    "build/round/src/rtl/pnm_fft_cmul.sv",
    "build/round/src/rtl/pnm_fft_delay_control.sv",
    "build/round/src/rtl/pnm_fft_position.sv",
    "build/round/src/rtl/pnm_fft_stage1.sv",
    "build/round/src/rtl/pnm_fft_stage2.sv",
    "build/round/src/rtl/pnm_fft_stage3.sv",
    "build/round/src/rtl/pnm_fft_stage4.sv",
    "build/round/src/rtl/pnm_fft_stage5.sv",
    "build/round/src/rtl/pnm_fft_stage6.sv",
    "build/round/src/rtl/pnm_fft_stage_flop.sv",
    "build/round/src/rtl/pnm_fft_table512.sv",
    "build/round/src/rtl/pnm_fft_table64.sv",
    "build/round/src/rtl/pnm_fft_twiddle.sv",
    "build/round/src/rtl/pnm_fft_twiddle1.sv",
    "build/round/src/rtl/pnm_fft_w8.sv",
    "build/round/src/rtl/pnm_hist.sv",
    "build/round/src/rtl/pnm_input.sv",
    "build/round/src/rtl/pnm_mag.sv",
    "build/round/src/rtl/pnm_reset.sv",
    "build/round/src/rtl/pnm_sram_128x64.sv",
    "build/round/src/rtl/pnm_sram_256x128.sv",
    "build/round/src/rtl/pnm_sram_256x64.sv",
    "build/round/src/rtl/pnm_sram_64x256.sv",
    "build/round/src/rtl/pnm_sram_rf_128x64.sv",
    "build/round/src/rtl/pnm_sram_rf_64x64.sv",
    "build/round/src/rtl/pnm_window.sv"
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
      "build/round/src/tb/pnm_tb_pkg.sv",
      "build/round/src/tb/pnm_tb_axi.sv",
      "build/round/src/tb/pnm_tb_dma.sv",
      "build/round/src/tb/pnm_tb_demod.sv",
      "build/round/src/tb/pnm_tb_source.sv",
      "build/round/src/tb/pnm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/round/src/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/round/src/tests/cases",
      "+test=average +cases=build/round/src/tests/cases",
      "+test=gaps +seed=2 +cases=build/round/src/tests/cases",
      "+test=rxmer +cases=build/round/src/tests/cases",
      "+test=drain +cases=build/round/src/tests/cases",
      "+test=hist +cases=build/round/src/tests/cases",
      "+test=registers +cases=build/round/src/tests/cases",
      "+test=resets +cases=build/round/src/tests/cases",
      "+test=random_reset +seed=1 +cases=build/round/src/tests/cases",
      "+test=random_reset +seed=2 +cases=build/round/src/tests/cases",
      "+test=overflow +cases=build/round/src/tests/cases",
      "+test=hazards_round +cases=build/round/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/round/src/model/pnm_model.py",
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
