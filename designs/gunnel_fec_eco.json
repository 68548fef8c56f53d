{
  "top": "gunnel_fec",
  "files": [
    "build/eco/rtl/common/gunnel_pkg.sv",
    "build/eco/rtl/common/clock_gate.sv",
    "build/eco/rtl/common/sync_2ff.sv",
    "build/eco/rtl/common/arm_checks.sv",
    "build/eco/rtl/common/sram_128x64.sv",
    "build/eco/rtl/common/sram_256x32.sv",
    "build/eco/rtl/common/sram_2048x39.sv",
    "build/eco/rtl/common/regfile_64x64.sv",
    "build/eco/rtl/quad/channel_restart.sv",
    "build/eco/rtl/quad/quad_ingress.sv",
    "build/eco/rtl/quad/branch_metrics.sv",
    "build/eco/rtl/quad/depuncture.sv",
    "build/eco/rtl/quad/path_metrics.sv",
    "build/eco/rtl/quad/acs_unit.sv",
    "build/eco/rtl/quad/best_state.sv",
    "build/eco/rtl/quad/traceback.sv",
    "build/eco/rtl/quad/uncoded_label.sv",
    "build/eco/rtl/quad/differential_decoder.sv",
    "build/eco/rtl/quad/uncoded_bits.sv",
    "build/eco/rtl/quad/derandomizer.sv",
    "build/eco/rtl/quad/control_filter.sv",
    "build/eco/rtl/quad/group_order.sv",
    "build/eco/rtl/quad/frame_sync.sv",
    "build/eco/rtl/quad/symbol_packer.sv",
    "build/eco/rtl/quad/symbol_pacer.sv",
    "build/eco/rtl/quad/quad_framer.sv",
    "build/eco/rtl/quad/fec_quad.sv",
    "build/eco/rtl/top/reset_control.sv",
    "build/eco/rtl/top/settings_sync.sv",
    "build/eco/rtl/top/status_sync.sv",
    "build/eco/rtl/top/status_counters.sv",
    "build/eco/rtl/top/ahb_registers.sv",
    "build/eco/rtl/top/bank_planner.sv",
    "build/eco/rtl/top/bank_slice.sv",
    "build/eco/rtl/top/bank_read_mux.sv",
    "build/eco/rtl/top/deinterleaver.sv",
    "build/eco/rtl/top/gf128_multiply.sv",
    "build/eco/rtl/top/gf128_power_multiply.sv",
    "build/eco/rtl/top/rs_arbiter.sv",
    "build/eco/rtl/top/rs_syndrome.sv",
    "build/eco/rtl/top/rs_block_buffer.sv",
    "build/eco/rtl/top/rs_berlekamp.sv",
    "build/eco/rtl/top/rs_chien_forney.sv",
    "build/eco/rtl/top/rs_output.sv",
    "build/eco/rtl/top/rs_decoder.sv",
    "build/eco/rtl/top/mpeg_sync.sv",
    "build/eco/rtl/top/egress_fifo.sv",
    "build/eco/rtl/top/gunnel_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "gunnel_fec_tb",
    "files": [
      "build/eco/tb/gunnel_tb_pkg.sv",
      "build/eco/tb/gunnel_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=qam64_mixed",
      "+test=modes",
      "+test=mode_change +seed=2",
      "+test=rs_errors",
      "+test=phases",
      "+test=sync_loss",
      "+test=egress_stall",
      "+test=ingress_stall",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/selftest.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fec_quad"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gunnel_fec/config.mk",
    "sdc": [
      "constraints/gunnel_fec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T J.83, Annex B",
      "Design and Implementation of Channel Decoder for DVB-T Receiver (II)"
    ]
  }
}
