include = "signoff/cgd_top.limits.toml"
design = "designs/cgd_top.json"
patience = 3

[vars]
slice_dir = "build/cgd_slice"

[files]
synth = "build/cgd_top/synth.v"
def = "build/cgd_top/11_final.def"
gds = "build/cgd_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cgd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgd_top_shift.sdc"]

# PORT BUDGETS
# The streams' budgets stand in the locked limits for func; these add the tready
# lines, the APB, the scan ports and the drivers and loads. Outside shift the
# scan ports take 10% of their clock's period, in shift 3.0 ns.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "eq_tready"
input_ns = [0.0, 0.284]

[[timing.port]]
name = "chan_tready"
output_ns = [0.0, 0.319]

[[timing.port]]
name = "rx_tready"
output_ns = [0.0, 0.319]

[[timing.port]]
name = "chan_t*"
modes = ["shift"]
input_ns = [0.0, 0.284]

[[timing.port]]
name = "rx_t*"
modes = ["shift"]
input_ns = [0.0, 0.284]

[[timing.port]]
name = "eq_t*"
modes = ["shift"]
output_ns = [0.0, 0.319]

[[timing.port]]
name = "paddr*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "psel"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "penable"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "pwrite"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "pwdata*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "prdata*"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "pready"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "pslverr"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "cgd_slice"
lef = "$slice_dir/cgd_slice.lef"
gds = "$slice_dir/final.gds"
lib = { slow = "$slice_dir/cgd_slice_SS.lib", typical = "$slice_dir/cgd_slice_TT.lib", fast = "$slice_dir/cgd_slice_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the top's chains after the first placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["chan_tlast", "rx_tlast"]
reason = "framing is counted from the beats, so both tlast inputs are ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the widest register, SIGMA2_D, has 24 bits; writes ignore the upper byte"

# CROSSINGS
# Registers go by their instance names in the netlist, which end in the register
# kind that synthesis gives them.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous, into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asynchronous, into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift the synchronizers' second stages take SI, so the reset pins reach only the first stages, which hold no chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.settings_req*", "u_apb.apb_reset_state*", "u_apb.measure_req*"]
reason = "request toggles and the APB reset state, pclk to clk, each into a cgd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_core.settings_ack*", "u_apb.u_core.core_reset_state*", "u_apb.u_core.apb_reset_echo*", "u_apb.u_core.settings_valid*", "u_apb.u_core.measure_ack*"]
reason = "acknowledge toggles, reset echoes and the STATUS bits, clk to pclk, each into a cgd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.settings_word*"]
reason = "the settings word is held from before the request toggle flips until its acknowledge returns, and the core takes it behind the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_core.measure_word*"]
reason = "the measurement word changes only when a request is answered, and the APB side takes it behind the synchronized acknowledge"

# POWER
# A slice draws what its own sign-off measured on the workload at TT (90.05 mW),
# since its timing view carries no power.
# Micro-bumps at a 40 um pitch, VDD and VSS in a checkerboard, as 16 um pads
# centred on the die; each pad feeds at three points along each of its net's M9
# straps that lie under it. flow/top/drop_check.tcl writes these lines from the
# placed layout, and they are copied here when the outline or the straps move.
[power]
macro_mw.cgd_slice = 90.1
sources.VDD = [
  ["M9", 72.560, 38.780],
  ["M9", 72.560, 44.780],
  ["M9", 72.560, 50.780],
  ["M9", 65.360, 38.780],
  ["M9", 65.360, 44.780],
  ["M9", 65.360, 50.780],
  ["M9", 151.760, 38.780],
  ["M9", 151.760, 44.780],
  ["M9", 151.760, 50.780],
  ["M9", 144.560, 38.780],
  ["M9", 144.560, 44.780],
  ["M9", 144.560, 50.780],
  ["M9", 230.960, 38.780],
  ["M9", 230.960, 44.780],
  ["M9", 230.960, 50.780],
  ["M9", 317.360, 38.780],
  ["M9", 317.360, 44.780],
  ["M9", 317.360, 50.780],
  ["M9", 310.160, 38.780],
  ["M9", 310.160, 44.780],
  ["M9", 310.160, 50.780],
  ["M9", 396.560, 38.780],
  ["M9", 396.560, 44.780],
  ["M9", 396.560, 50.780],
  ["M9", 389.360, 38.780],
  ["M9", 389.360, 44.780],
  ["M9", 389.360, 50.780],
  ["M9", 475.760, 38.780],
  ["M9", 475.760, 44.780],
  ["M9", 475.760, 50.780],
  ["M9", 468.560, 38.780],
  ["M9", 468.560, 44.780],
  ["M9", 468.560, 50.780],
  ["M9", 554.960, 38.780],
  ["M9", 554.960, 44.780],
  ["M9", 554.960, 50.780],
  ["M9", 547.760, 38.780],
  ["M9", 547.760, 44.780],
  ["M9", 547.760, 50.780],
  ["M9", 634.160, 38.780],
  ["M9", 634.160, 44.780],
  ["M9", 634.160, 50.780],
  ["M9", 626.960, 38.780],
  ["M9", 626.960, 44.780],
  ["M9", 626.960, 50.780],
  ["M9", 36.560, 78.780],
  ["M9", 36.560, 84.780],
  ["M9", 36.560, 90.780],
  ["M9", 29.360, 78.780],
  ["M9", 29.360, 84.780],
  ["M9", 29.360, 90.780],
  ["M9", 115.760, 78.780],
  ["M9", 115.760, 84.780],
  ["M9", 115.760, 90.780],
  ["M9", 108.560, 78.780],
  ["M9", 108.560, 84.780],
  ["M9", 108.560, 90.780],
  ["M9", 194.960, 78.780],
  ["M9", 194.960, 84.780],
  ["M9", 194.960, 90.780],
  ["M9", 187.760, 78.780],
  ["M9", 187.760, 84.780],
  ["M9", 187.760, 90.780],
  ["M9", 274.160, 78.780],
  ["M9", 274.160, 84.780],
  ["M9", 274.160, 90.780],
  ["M9", 266.960, 78.780],
  ["M9", 266.960, 84.780],
  ["M9", 266.960, 90.780],
  ["M9", 353.360, 78.780],
  ["M9", 353.360, 84.780],
  ["M9", 353.360, 90.780],
  ["M9", 346.160, 78.780],
  ["M9", 346.160, 84.780],
  ["M9", 346.160, 90.780],
  ["M9", 432.560, 78.780],
  ["M9", 432.560, 84.780],
  ["M9", 432.560, 90.780],
  ["M9", 425.360, 78.780],
  ["M9", 425.360, 84.780],
  ["M9", 425.360, 90.780],
  ["M9", 511.760, 78.780],
  ["M9", 511.760, 84.780],
  ["M9", 511.760, 90.780],
  ["M9", 504.560, 78.780],
  ["M9", 504.560, 84.780],
  ["M9", 504.560, 90.780],
  ["M9", 590.960, 78.780],
  ["M9", 590.960, 84.780],
  ["M9", 590.960, 90.780],
  ["M9", 677.360, 78.780],
  ["M9", 677.360, 84.780],
  ["M9", 677.360, 90.780],
  ["M9", 670.160, 78.780],
  ["M9", 670.160, 84.780],
  ["M9", 670.160, 90.780],
  ["M9", 72.560, 118.780],
  ["M9", 72.560, 124.780],
  ["M9", 72.560, 130.780],
  ["M9", 65.360, 118.780],
  ["M9", 65.360, 124.780],
  ["M9", 65.360, 130.780],
  ["M9", 151.760, 118.780],
  ["M9", 151.760, 124.780],
  ["M9", 151.760, 130.780],
  ["M9", 144.560, 118.780],
  ["M9", 144.560, 124.780],
  ["M9", 144.560, 130.780],
  ["M9", 230.960, 118.780],
  ["M9", 230.960, 124.780],
  ["M9", 230.960, 130.780],
  ["M9", 317.360, 118.780],
  ["M9", 317.360, 124.780],
  ["M9", 317.360, 130.780],
  ["M9", 310.160, 118.780],
  ["M9", 310.160, 124.780],
  ["M9", 310.160, 130.780],
  ["M9", 396.560, 118.780],
  ["M9", 396.560, 124.780],
  ["M9", 396.560, 130.780],
  ["M9", 389.360, 118.780],
  ["M9", 389.360, 124.780],
  ["M9", 389.360, 130.780],
  ["M9", 475.760, 118.780],
  ["M9", 475.760, 124.780],
  ["M9", 475.760, 130.780],
  ["M9", 468.560, 118.780],
  ["M9", 468.560, 124.780],
  ["M9", 468.560, 130.780],
  ["M9", 554.960, 118.780],
  ["M9", 554.960, 124.780],
  ["M9", 554.960, 130.780],
  ["M9", 547.760, 118.780],
  ["M9", 547.760, 124.780],
  ["M9", 547.760, 130.780],
  ["M9", 634.160, 118.780],
  ["M9", 634.160, 124.780],
  ["M9", 634.160, 130.780],
  ["M9", 626.960, 118.780],
  ["M9", 626.960, 124.780],
  ["M9", 626.960, 130.780],
]
sources.VSS = [
  ["M9", 32.960, 38.780],
  ["M9", 32.960, 44.780],
  ["M9", 32.960, 50.780],
  ["M9", 25.760, 38.780],
  ["M9", 25.760, 44.780],
  ["M9", 25.760, 50.780],
  ["M9", 112.160, 38.780],
  ["M9", 112.160, 44.780],
  ["M9", 112.160, 50.780],
  ["M9", 104.960, 38.780],
  ["M9", 104.960, 44.780],
  ["M9", 104.960, 50.780],
  ["M9", 191.360, 38.780],
  ["M9", 191.360, 44.780],
  ["M9", 191.360, 50.780],
  ["M9", 184.160, 38.780],
  ["M9", 184.160, 44.780],
  ["M9", 184.160, 50.780],
  ["M9", 277.760, 38.780],
  ["M9", 277.760, 44.780],
  ["M9", 277.760, 50.780],
  ["M9", 270.560, 38.780],
  ["M9", 270.560, 44.780],
  ["M9", 270.560, 50.780],
  ["M9", 356.960, 38.780],
  ["M9", 356.960, 44.780],
  ["M9", 356.960, 50.780],
  ["M9", 349.760, 38.780],
  ["M9", 349.760, 44.780],
  ["M9", 349.760, 50.780],
  ["M9", 436.160, 38.780],
  ["M9", 436.160, 44.780],
  ["M9", 436.160, 50.780],
  ["M9", 428.960, 38.780],
  ["M9", 428.960, 44.780],
  ["M9", 428.960, 50.780],
  ["M9", 515.360, 38.780],
  ["M9", 515.360, 44.780],
  ["M9", 515.360, 50.780],
  ["M9", 508.160, 38.780],
  ["M9", 508.160, 44.780],
  ["M9", 508.160, 50.780],
  ["M9", 594.560, 38.780],
  ["M9", 594.560, 44.780],
  ["M9", 594.560, 50.780],
  ["M9", 587.360, 38.780],
  ["M9", 587.360, 44.780],
  ["M9", 587.360, 50.780],
  ["M9", 673.760, 38.780],
  ["M9", 673.760, 44.780],
  ["M9", 673.760, 50.780],
  ["M9", 666.560, 38.780],
  ["M9", 666.560, 44.780],
  ["M9", 666.560, 50.780],
  ["M9", 76.160, 78.780],
  ["M9", 76.160, 84.780],
  ["M9", 76.160, 90.780],
  ["M9", 68.960, 78.780],
  ["M9", 68.960, 84.780],
  ["M9", 68.960, 90.780],
  ["M9", 155.360, 78.780],
  ["M9", 155.360, 84.780],
  ["M9", 155.360, 90.780],
  ["M9", 148.160, 78.780],
  ["M9", 148.160, 84.780],
  ["M9", 148.160, 90.780],
  ["M9", 234.560, 78.780],
  ["M9", 234.560, 84.780],
  ["M9", 234.560, 90.780],
  ["M9", 227.360, 78.780],
  ["M9", 227.360, 84.780],
  ["M9", 227.360, 90.780],
  ["M9", 313.760, 78.780],
  ["M9", 313.760, 84.780],
  ["M9", 313.760, 90.780],
  ["M9", 306.560, 78.780],
  ["M9", 306.560, 84.780],
  ["M9", 306.560, 90.780],
  ["M9", 392.960, 78.780],
  ["M9", 392.960, 84.780],
  ["M9", 392.960, 90.780],
  ["M9", 385.760, 78.780],
  ["M9", 385.760, 84.780],
  ["M9", 385.760, 90.780],
  ["M9", 472.160, 78.780],
  ["M9", 472.160, 84.780],
  ["M9", 472.160, 90.780],
  ["M9", 464.960, 78.780],
  ["M9", 464.960, 84.780],
  ["M9", 464.960, 90.780],
  ["M9", 551.360, 78.780],
  ["M9", 551.360, 84.780],
  ["M9", 551.360, 90.780],
  ["M9", 544.160, 78.780],
  ["M9", 544.160, 84.780],
  ["M9", 544.160, 90.780],
  ["M9", 637.760, 78.780],
  ["M9", 637.760, 84.780],
  ["M9", 637.760, 90.780],
  ["M9", 630.560, 78.780],
  ["M9", 630.560, 84.780],
  ["M9", 630.560, 90.780],
  ["M9", 32.960, 118.780],
  ["M9", 32.960, 124.780],
  ["M9", 32.960, 130.780],
  ["M9", 25.760, 118.780],
  ["M9", 25.760, 124.780],
  ["M9", 25.760, 130.780],
  ["M9", 112.160, 118.780],
  ["M9", 112.160, 124.780],
  ["M9", 112.160, 130.780],
  ["M9", 104.960, 118.780],
  ["M9", 104.960, 124.780],
  ["M9", 104.960, 130.780],
  ["M9", 191.360, 118.780],
  ["M9", 191.360, 124.780],
  ["M9", 191.360, 130.780],
  ["M9", 184.160, 118.780],
  ["M9", 184.160, 124.780],
  ["M9", 184.160, 130.780],
  ["M9", 277.760, 118.780],
  ["M9", 277.760, 124.780],
  ["M9", 277.760, 130.780],
  ["M9", 270.560, 118.780],
  ["M9", 270.560, 124.780],
  ["M9", 270.560, 130.780],
  ["M9", 356.960, 118.780],
  ["M9", 356.960, 124.780],
  ["M9", 356.960, 130.780],
  ["M9", 349.760, 118.780],
  ["M9", 349.760, 124.780],
  ["M9", 349.760, 130.780],
  ["M9", 436.160, 118.780],
  ["M9", 436.160, 124.780],
  ["M9", 436.160, 130.780],
  ["M9", 428.960, 118.780],
  ["M9", 428.960, 124.780],
  ["M9", 428.960, 130.780],
  ["M9", 515.360, 118.780],
  ["M9", 515.360, 124.780],
  ["M9", 515.360, 130.780],
  ["M9", 508.160, 118.780],
  ["M9", 508.160, 124.780],
  ["M9", 508.160, 130.780],
  ["M9", 594.560, 118.780],
  ["M9", 594.560, 124.780],
  ["M9", 594.560, 130.780],
  ["M9", 587.360, 118.780],
  ["M9", 587.360, 124.780],
  ["M9", 587.360, 130.780],
  ["M9", 673.760, 118.780],
  ["M9", 673.760, 124.780],
  ["M9", 673.760, 130.780],
  ["M9", 666.560, 118.780],
  ["M9", 666.560, 124.780],
  ["M9", 666.560, 130.780],
]
