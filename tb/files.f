-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/common/gunnel_pkg.sv
rtl/macros/fakeram7_128x64.sv
rtl/macros/fakeram7_2048x39.sv
rtl/macros/fakeram7_256x32.sv
rtl/macros/fakeregfile_64x64.sv
rtl/common/clock_gate.sv
rtl/common/regfile_64x64.sv
rtl/common/sram_128x64.sv
rtl/common/sram_2048x39.sv
rtl/common/sram_256x32.sv
rtl/common/sync_2ff.sv
rtl/common/arm_checks.sv
rtl/quad/acs_unit.sv
rtl/quad/best_state.sv
rtl/quad/branch_metrics.sv
rtl/quad/channel_restart.sv
rtl/quad/control_filter.sv
rtl/quad/depuncture.sv
rtl/quad/derandomizer.sv
rtl/quad/differential_decoder.sv
rtl/quad/fec_quad.sv
rtl/quad/frame_sync.sv
rtl/quad/group_order.sv
rtl/quad/path_metrics.sv
rtl/quad/quad_framer.sv
rtl/quad/quad_ingress.sv
rtl/quad/symbol_pacer.sv
rtl/quad/symbol_packer.sv
rtl/quad/traceback.sv
rtl/quad/uncoded_bits.sv
rtl/quad/uncoded_label.sv
rtl/top/ahb_registers.sv
rtl/top/bank_planner.sv
rtl/top/bank_read_mux.sv
rtl/top/bank_slice.sv
rtl/top/deinterleaver.sv
rtl/top/egress_fifo.sv
rtl/top/gf128_multiply.sv
rtl/top/gf128_power_multiply.sv
rtl/top/gunnel_fec.sv
rtl/top/mpeg_sync.sv
rtl/top/reset_control.sv
rtl/top/constellation_restart.sv
rtl/top/rs_arbiter.sv
rtl/top/rs_berlekamp.sv
rtl/top/rs_block_buffer.sv
rtl/top/rs_chien_forney.sv
rtl/top/rs_decoder.sv
rtl/top/rs_output.sv
rtl/top/rs_syndrome.sv
rtl/top/settings_sync.sv
rtl/top/status_counters.sv
rtl/top/status_sync.sv
tb/gunnel_tb_pkg.sv
tb/gunnel_fec_tb.sv
