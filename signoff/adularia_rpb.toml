include = ["signoff/adularia_rpb.limits.toml", "signoff/adularia_rpb.feed.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/flow/adularia_rpb/synth.v"
odb = "build/flow/adularia_rpb/results/asap7/adularia_rpb/base/6_final.odb"
gds = "build/flow/adularia_rpb/results/asap7/adularia_rpb/base/6_final.gds"

# POWER
# Every SRAM sits inside a slice, and each slice counts with the power of its own run, which
# gives the SRAMs the power that the specification assumes.
[power]
mode = "func"

[[mode]]
name = "func"
sdc = ["flow/sdc/adularia_rpb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/adularia_rpb.shift.sdc"]

[[macro]]
name = "rpb_slice"
lef = "build/flow/rpb_slice/views/rpb_slice.lef"
gds = "build/flow/rpb_slice/results/asap7/rpb_slice/eco/6_final.gds"
lib = { slow = "build/flow/rpb_slice/views/rpb_slice_slow.lib", typical = "build/flow/rpb_slice/views/rpb_slice_typical.lib", fast = "build/flow/rpb_slice/views/rpb_slice_fast.lib" }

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
names = ["cfg_rdata[2]", "cfg_rdata[3]", "cfg_rdata[4]", "cfg_rdata[5]", "cfg_rdata[6]", "cfg_rdata[7]",
         "cfg_rdata[8]", "cfg_rdata[10]", "cfg_rdata[11]", "cfg_rdata[12]", "cfg_rdata[13]", "cfg_rdata[15]"]
reason = "RESULT uses bits 31 to 16 and 1 to 0, and ID (0x5250_4201) sets bits 9 and 14 between them, so the other twelve bits read 0"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# REGISTER PORT
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.acknowledge_phase", "u_cfg_port.request_phase"]
modes = ["func"]
reason = "request and acknowledge phase bits of the register port, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_addr", "u_cfg_port.request_wdata", "u_cfg_port.request_write"]
to = ["u_cfg_core.command_addr", "u_cfg_core.command_wdata", "u_cfg_core.command_write"]
modes = ["func"]
reason = "the request is held from its phase toggle until the acknowledge, and the core loads it on the synchronized request phase"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_core.response"]
to = ["u_cfg_port.cfg_rdata"]
modes = ["func"]
reason = "the response is held from before the acknowledge phase toggles until the next command, and the port loads it on the synchronized acknowledge phase"

# SLICE TIE-OFF
[[crossing]]
scheme = "static"
from = ["u_slice_*.dr_ctx"]
to = ["u_drain_merge.g_channel[*].u_cell.q"]
modes = ["func"]
reason = "dr_ctx[4] is tied to 0 inside the slice (16 contexts), so the slice's timing view has no arc for it"

# SCAN INPUTS IN THE FUNCTIONAL MODE
# The functional SDC drops the setup check from the scan_in ports to the slices' scan_in pins,
# which makes them asynchronous here. With scan_en at 0 nothing but a scan flop's SI reads them
# (scripts/scan_shift.py), and the shift mode times them.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "scan data: in the functional mode scan_en holds every scan flop's SE at 0, so no functional register reads the slices' scan_in pins; the shift mode times them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-stage synchronizers. Each half sees the other's reset pin through such a synchronizer, whose output only holds off cfg_ack or the start of a command, and through a second two-stage synchronizer behind it, which every register of the handshake state reads"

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
