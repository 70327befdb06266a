include = ["signoff/adularia_rpb.limits.toml", "signoff/adularia_rpb.feed.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/flow/adularia_rpb/synth.v"
odb = "build/flow/adularia_rpb/results/asap7/adularia_rpb/base/6_final.odb"
gds = "build/flow/adularia_rpb/results/asap7/adularia_rpb/base/6_final.gds"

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
sdc = ["flow/sdc/adularia_rpb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/adularia_rpb.shift.sdc"]

[[macro]]
name = "rpb_slice"
lef = "build/flow/rpb_slice/views/rpb_slice.lef"
gds = "build/flow/rpb_slice/results/asap7/rpb_slice/base/6_final.gds"
lib = { slow = "build/flow/rpb_slice/views/rpb_slice_slow.lib", typical = "build/flow/rpb_slice/views/rpb_slice_typical.lib", fast = "build/flow/rpb_slice/views/rpb_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-stage synchronizers"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
