include = ["signoff/rpb_slice.limits.toml", "signoff/rpb_slice.feed.toml"]
design = "designs/rpb_slice.json"
patience = 4

[files]
synth = "build/flow/rpb_slice/synth.v"
odb = "build/flow/rpb_slice/results/asap7/rpb_slice/base/6_final.odb"
gds = "build/flow/rpb_slice/results/asap7/rpb_slice/base/6_final.gds"

# MACRO POWER
# The SRAM models carry no power, so each instance is given the power that the specification
# assumes for it.
[power]
mode = "func"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

[[mode]]
name = "func"
sdc = ["flow/sdc/rpb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rpb_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# TIE-OFFS
[[allow]]
what = "constant_output"
names = ["dr_ctx[4]"]
reason = "the context field is five bits wide for 8 to 24 contexts, and with 16 contexts its top bit is always 0"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
