{
  "top": "pamlico_tx",
  "files": [
    "build/eco2/src/rtl/pad_in.sv",
    "build/eco2/src/rtl/pad_out.sv",
    "build/eco2/src/rtl/pad_supply.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/clock_mux.sv",
    "build/eco2/src/rtl/clock_div3.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/sram_2p_512x32.sv",
    "build/eco2/src/rtl/sram_1p_256x48.sv",
    "build/eco2/src/rtl/sram_1p_512x64.sv",
    "build/eco2/src/rtl/mac_rx.sv",
    "build/eco2/src/rtl/spi_target.sv",
    "build/eco2/src/rtl/reg_file.sv",
    "build/eco2/src/rtl/scrambler.sv",
    "build/eco2/src/rtl/turbo_enc.sv",
    "build/eco2/src/rtl/chan_intlv.sv",
    "build/eco2/src/rtl/mapper_point.sv",
    "build/eco2/src/rtl/mapper_count.sv",
    "build/eco2/src/rtl/mapper.sv",
    "build/eco2/src/rtl/fft_twiddle_rom.sv",
    "build/eco2/src/rtl/fft_twiddle.sv",
    "build/eco2/src/rtl/fft_cmul.sv",
    "build/eco2/src/rtl/fft_prep.sv",
    "build/eco2/src/rtl/fft_radix3.sv",
    "build/eco2/src/rtl/fft_radix8.sv",
    "build/eco2/src/rtl/fft_sequencer.sv",
    "build/eco2/src/rtl/fft.sv",
    "build/eco2/src/rtl/out_window_rom.sv",
    "build/eco2/src/rtl/out_copy.sv",
    "build/eco2/src/rtl/out_reader.sv",
    "build/eco2/src/rtl/mbist_collar.sv",
    "build/eco2/src/rtl/mbist.sv",
    "build/eco2/src/rtl/jtag_tap.sv",
    "build/eco2/src/rtl/pamlico_core.sv",
    "build/eco2/src/rtl/pamlico_tx.sv"
  ],
  "inc": [
    "build/eco2/src/rtl"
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
      "build/eco2/src/tb/pamlico_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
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
      "+test=host",
      "+test=powerup"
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