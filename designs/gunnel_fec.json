{
  "top": "gunnel_fec",
  "files": [
    "rtl/common/gunnel_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/arm_checks.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_2048x39.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/quad/channel_restart.sv",
    "rtl/quad/quad_ingress.sv",
    "rtl/quad/branch_metrics.sv",
    "rtl/quad/depuncture.sv",
    "rtl/quad/path_metrics.sv",
    "rtl/quad/acs_unit.sv",
    "rtl/quad/best_state.sv",
    "rtl/quad/traceback.sv",
    "rtl/quad/uncoded_label.sv",
    "rtl/quad/differential_decoder.sv",
    "rtl/quad/uncoded_bits.sv",
    "rtl/quad/derandomizer.sv",
    "rtl/quad/control_filter.sv",
    "rtl/quad/group_order.sv",
    "rtl/quad/frame_sync.sv",
    "rtl/quad/symbol_packer.sv",
    "rtl/quad/symbol_pacer.sv",
    "rtl/quad/quad_framer.sv",
    "rtl/quad/fec_quad.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/constellation_restart.sv",
    "rtl/top/settings_sync.sv",
    "rtl/top/status_sync.sv",
    "rtl/top/status_counters.sv",
    "rtl/top/ahb_registers.sv",
    "rtl/top/bank_planner.sv",
    "rtl/top/bank_slice.sv",
    "rtl/top/bank_read_mux.sv",
    "rtl/top/deinterleaver.sv",
    "rtl/top/gf128_multiply.sv",
    "rtl/top/gf128_power_multiply.sv",
    "rtl/top/rs_arbiter.sv",
    "rtl/top/rs_syndrome.sv",
    "rtl/top/rs_block_buffer.sv",
    "rtl/top/rs_berlekamp.sv",
    "rtl/top/rs_chien_forney.sv",
    "rtl/top/rs_output.sv",
    "rtl/top/rs_decoder.sv",
    "rtl/top/mpeg_sync.sv",
    "rtl/top/egress_fifo.sv",
    "rtl/top/gunnel_fec.sv"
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
      "tb/gunnel_tb_pkg.sv",
      "tb/gunnel_fec_tb.sv"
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
