include = "signoff/fec_quad.limits.toml"
design = "designs/fec_quad.json"

[files]
synth = "build/fec_quad/synth/fec_quad.v"
def = "build/fec_quad/final/fec_quad.def"
gds = "build/fec_quad/final/fec_quad.gds"


# modes
[[mode]]
name = "func"
sdc = ["constraints/fec_quad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_quad_shift.sdc"]

# partition port budgets for the worst of the four places, derived in doc/flow.rst
# ingress, captured by registers at the pins
[[timing.port]]
name = ["in_valid", "in_soft_i*", "in_soft_q*", "in_channel*"]
modes = ["func"]
input_ns = [0.05, 0.855]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# reset, registered at the pin
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.05, 0.705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ready and room flags, registered
[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.79]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["in_room"]
modes = ["func"]
output_ns = [0.0, 0.775]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# room flags of all partitions and the top's hold, into the ready register
[[timing.port]]
name = ["in_peer_room*", "in_hold"]
modes = ["func"]
input_ns = [0.005, 0.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# symbols, registered at the pins and again at the top on arrival
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_ns = [0.0, 0.525]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# settings from top registers and the tied partition number
[[timing.port]]
name = ["cfg_*", "quad_id*"]
modes = ["func"]
input_ns = [0.005, 0.61]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# status to the top's counters
[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan in function, at 30% of the period each way
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.005, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the clock's driver
[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# ingress and reset in shift, driven from the top's ports and a top register
[[timing.port]]
name = ["in_valid", "in_soft_i*", "in_soft_q*", "in_channel*", "rst_n"]
modes = ["shift"]
input_ns = [0.05, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in shift, at 30% of the shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.005, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan, swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# macros of the top, which the partition's bench simulates around it
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# soft-value resolution
[[allow]]
what = "unread_input"
names = ["in_soft_i[0]", "in_soft_i[1]", "in_soft_q[0]", "in_soft_q[1]"]
reason = "the branch metrics slice each axis on a grid of 16 steps between neighbouring 256-QAM levels (32 for 64-QAM), so the two lowest bits of the 10-bit soft value carry nothing the metrics use"
