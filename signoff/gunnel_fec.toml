include = "signoff/gunnel_fec.limits.toml"
design = "designs/gunnel_fec.json"
patience = 3

[files]
synth = "build/gunnel_fec/synth/gunnel_fec.v"
def = "build/gunnel_fec/final/gunnel_fec.def"
gds = "build/gunnel_fec/final/gunnel_fec.gds"


# modes
[[mode]]
name = "func"
sdc = ["constraints/gunnel_fec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gunnel_fec_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# each partition counts at the top with the power of its own sign-off run of the same build, which also
# loads the top's grid for the drop

[[macro]]
name = "fec_quad"
lef = "build/fec_quad/abstract/fec_quad.lef"
gds = "build/fec_quad/final/fec_quad.gds"
lib = { slow = "build/fec_quad/abstract/fec_quad_slow.lib", typical = "build/fec_quad/abstract/fec_quad_typical.lib", fast = "build/fec_quad/abstract/fec_quad_fast.lib" }

# core reset input
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset input of the core domain, synchronized by two flops in clk"

# ahb reset input
[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
modes = ["func"]
reason = "asynchronous reset input of the hclk domain, synchronized by two flops in hclk"

# in the shift mode scan_en is a data input, so each synchronizer's first stage also drives its scan successor
# there, and the raw resets are judged as reaching only the synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_core_sync.stage1"]
modes = ["shift"]
reason = "asynchronous core reset into the first stage of its two-flop synchronizer in clk; in shift the stage also feeds the scan chain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_control.u_ahb_sync.stage1"]
modes = ["shift"]
reason = "asynchronous ahb reset into the first stage of its two-flop synchronizer in hclk; in shift the stage also feeds the scan chain"

# settings and status between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_sync.acknowledge_toggle", "u_settings_sync.request_toggle", "u_settings_sync.settings_loaded", "u_settings_sync.load_wanted", "u_status_sync.acknowledge_toggle", "u_status_sync.request_toggle"]
reason = "toggle handshakes of the settings and status transfers, and the settings-loaded and settings-wanted flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.core_reset"]
reason = "the core reset is shown in the hclk status register through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_settings_sync.hold_enable", "u_settings_sync.hold_qam256", "u_settings_sync.hold_reload"]
to = ["u_settings_sync.cfg_enable", "u_settings_sync.cfg_qam256", "u_settings_sync.settings_loaded", "u_settings_sync.load_wanted"]
reason = "the holding register changes only while no transfer is outstanding, and the core loads it when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.hold_word", "u_status_sync.hold_channel"]
to = ["u_status_sync.arrived_word", "u_status_sync.arrived_channel"]
reason = "the status holding register is still while a transfer is outstanding, and hclk takes it when the synchronized request toggle changes"

# register map
[[allow]]
what = "constant_output"
names = ["ahb_hrdata"]
reason = "read data bits that no register of the map uses read as zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata"]
reason = "a transfer is taken on the high bit of ahb_htrans alone (NONSEQ and SEQ), and write data bits that no writable register uses are ignored"

# testbench checks
[[fault]]
patch = "tests/faults/late_bank_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/arbiter_grant_unready.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ahb_reset_holds_ingress.patch"
fails = "bench"

# counter clear
[[fault]]
patch = "tests/faults/clear_wrong_channel.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_flag_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_reads_not_gated.patch"
fails = "bench"

# error response to a write of a read-only register
[[fault]]
patch = "tests/faults/rw_register_error.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/counter_write_okay.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_without_transfer.patch"
fails = "bench"

# scan, swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the top's chains are stitched after global placement"
