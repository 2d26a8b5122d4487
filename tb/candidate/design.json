{
  "top": "pamlico_tx",
  "files": [
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_div3.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/mac_rx.sv",
    "rtl/spi_target.sv",
    "rtl/reg_file.sv",
    "rtl/scrambler.sv",
    "rtl/turbo_enc.sv",
    "rtl/chan_intlv.sv",
    "rtl/mapper_point.sv",
    "rtl/mapper_count.sv",
    "rtl/mapper.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_cmul.sv",
    "rtl/fft_prep.sv",
    "rtl/fft_radix3.sv",
    "rtl/fft_radix8.sv",
    "rtl/fft_sequencer.sv",
    "rtl/fft.sv",
    "rtl/out_window_rom.sv",
    "rtl/out_copy.sv",
    "rtl/out_reader.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist.sv",
    "rtl/jtag_tap.sv",
    "rtl/pamlico_core.sv",
    "rtl/pamlico_tx.sv"
  ],
  "inc": [
    "rtl"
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
      "tb/candidate/pamlico_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=powerup",
      "+test=start +seed=1",
      "+test=start +seed=2",
      "+test=maps +seed=1"
    ],
    "defines": {
      "PAMLICO_IDCODE": "32'h45054001",
      "PAMLICO_VERSION": "16'h0200"
    }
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
    "config": "flow/b/settings.tcl",
    "sdc": [
      "constraints/b/func.sdc"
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
