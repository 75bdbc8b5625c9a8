{
  "top": "rxfe",
  "files": [
    "rtl/rxfe_adder.sv",
    "rtl/rxfe_ahb.sv",
    "rtl/rxfe_ahb_regs.sv",
    "rtl/rxfe_cdc_sync.sv",
    "rtl/rxfe_clkgen.sv",
    "rtl/rxfe_clock_gate.sv",
    "rtl/rxfe_clock_mux.sv",
    "rtl/rxfe_fft.sv",
    "rtl/rxfe_fft_butterfly.sv",
    "rtl/rxfe_fft_compress.sv",
    "rtl/rxfe_fft_multiply.sv",
    "rtl/rxfe_fft_order.sv",
    "rtl/rxfe_fft_post.sv",
    "rtl/rxfe_fft_post_twiddle.sv",
    "rtl/rxfe_fft_queue.sv",
    "rtl/rxfe_fft_split.sv",
    "rtl/rxfe_fft_stage_twiddle.sv",
    "rtl/rxfe_fft_tone_buffer.sv",
    "rtl/rxfe_intake.sv",
    "rtl/rxfe_ram256x32.sv",
    "rtl/rxfe_ram512x32.sv",
    "rtl/rxfe_reset_sync.sv",
    "rtl/rxfe_sched.sv",
    "rtl/rxfe_symsync.sv",
    "rtl/rxfe_symwr.sv",
    "rtl/rxfe_tap_commit.sv",
    "rtl/rxfe_teq.sv",
    "rtl/rxfe_tone.sv",
    "rtl/rxfe_tone_bus.sv",
    "rtl/rxfe_tone_queue.sv",
    "rtl/rxfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5805,
      "target_ns": 12.5805
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfe_tb",
    "files": [
      "tb/rxfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=staggered",
      "+test=slip",
      "+test=back_to_back",
      "+test=backpressure",
      "+test=deadline_take",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=ahb",
      "+test=held_blocks",
      "+test=ahb_reset",
      "+test=tap_update"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxfe_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fft_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
