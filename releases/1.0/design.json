{
  "top": "pamlico_tx",
  "files": [
    "releases/1.0/rtl/pad_in.sv",
    "releases/1.0/rtl/pad_out.sv",
    "releases/1.0/rtl/pad_supply.sv",
    "releases/1.0/rtl/clock_gate.sv",
    "releases/1.0/rtl/clock_mux.sv",
    "releases/1.0/rtl/clock_div3.sv",
    "releases/1.0/rtl/sync_2ff.sv",
    "releases/1.0/rtl/reset_sync.sv",
    "releases/1.0/rtl/sram_2p_512x32.sv",
    "releases/1.0/rtl/sram_1p_256x48.sv",
    "releases/1.0/rtl/sram_1p_512x64.sv",
    "releases/1.0/rtl/mac_rx.sv",
    "releases/1.0/rtl/spi_target.sv",
    "releases/1.0/rtl/reg_file.sv",
    "releases/1.0/rtl/scrambler.sv",
    "releases/1.0/rtl/turbo_enc.sv",
    "releases/1.0/rtl/chan_intlv.sv",
    "releases/1.0/rtl/mapper_point.sv",
    "releases/1.0/rtl/mapper_count.sv",
    "releases/1.0/rtl/mapper.sv",
    "releases/1.0/rtl/fft_twiddle_rom.sv",
    "releases/1.0/rtl/fft_twiddle.sv",
    "releases/1.0/rtl/fft_cmul.sv",
    "releases/1.0/rtl/fft_prep.sv",
    "releases/1.0/rtl/fft_radix3.sv",
    "releases/1.0/rtl/fft_radix8.sv",
    "releases/1.0/rtl/fft_sequencer.sv",
    "releases/1.0/rtl/fft.sv",
    "releases/1.0/rtl/out_window_rom.sv",
    "releases/1.0/rtl/out_copy.sv",
    "releases/1.0/rtl/out_reader.sv",
    "releases/1.0/rtl/mbist_collar.sv",
    "releases/1.0/rtl/mbist.sv",
    "releases/1.0/rtl/jtag_tap.sv",
    "releases/1.0/rtl/pamlico_core.sv",
    "releases/1.0/rtl/pamlico_tx.sv"
  ],
  "inc": [
    "releases/1.0/rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_sample",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pamlico_tb",
    "files": [
      "releases/1.0/tb/pamlico_tb.sv"
    ],
    "inc": [
      "releases/1.0/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=qam917",
      "+test=refused",
      "+test=robo",
      "+test=blocks",
      "+test=mapswitch",
      "+test=long_gi",
      "+test=host"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pamlico_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
