include = "signoff/cgd_top.limits.toml"
patience = 3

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
# scan ports take 10% of their clock's period, in shift 3.0 ns; scan_en is held
# at 0 in func and free in shift, where it takes the scan ports' 3.0 ns.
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
name = "scan_en"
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

# The register file sits inside the slices only. It is given as a black box here
# too, so that its pins are drawn under the slices' wiring.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"

[[macro]]
name = "cgd_slice"
lef = "$slice_dir/cgd_slice.lef"
gds = "$slice_dir/final.gds"
lib = { slow = "$slice_dir/cgd_slice_SS.lib", typical = "$slice_dir/cgd_slice_TT.lib", fast = "$slice_dir/cgd_slice_FF.lib" }
report = "$slice_report"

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
# A slice draws 90.1 mW, its own sign-off's power at TT on the workload in release
# 1.1 (89.999 mW) rounded up, since its timing view carries no power. Release
# 1.2's slice reads 90.124 mW and the ECO slice 90.342 mW; the top's figure is
# kept on release 1.1's slice, so that it compares the top's own cells.
# Micro-bumps at a 25 um pitch, VDD and VSS in a checkerboard, as 12 um pads
# centred on the die; each pad feeds at three points along each of its net's M9
# straps that lie under it. flow/top/drop_check.tcl writes these lines from the
# placed layout, and they are copied here when the outline or the straps move.
[power]
macro_mw.cgd_slice = 90.1
sources.VDD = [
  ["M9", 29.360, 5.780],
  ["M9", 29.360, 9.780],
  ["M9", 29.360, 13.780],
  ["M9", 22.160, 5.780],
  ["M9", 22.160, 9.780],
  ["M9", 22.160, 13.780],
  ["M9", 79.760, 5.780],
  ["M9", 79.760, 9.780],
  ["M9", 79.760, 13.780],
  ["M9", 72.560, 5.780],
  ["M9", 72.560, 9.780],
  ["M9", 72.560, 13.780],
  ["M9", 130.160, 5.780],
  ["M9", 130.160, 9.780],
  ["M9", 130.160, 13.780],
  ["M9", 122.960, 5.780],
  ["M9", 122.960, 9.780],
  ["M9", 122.960, 13.780],
  ["M9", 180.560, 5.780],
  ["M9", 180.560, 9.780],
  ["M9", 180.560, 13.780],
  ["M9", 173.360, 5.780],
  ["M9", 173.360, 9.780],
  ["M9", 173.360, 13.780],
  ["M9", 223.760, 5.780],
  ["M9", 223.760, 9.780],
  ["M9", 223.760, 13.780],
  ["M9", 274.160, 5.780],
  ["M9", 274.160, 9.780],
  ["M9", 274.160, 13.780],
  ["M9", 324.560, 5.780],
  ["M9", 324.560, 9.780],
  ["M9", 324.560, 13.780],
  ["M9", 374.960, 5.780],
  ["M9", 374.960, 9.780],
  ["M9", 374.960, 13.780],
  ["M9", 425.360, 5.780],
  ["M9", 425.360, 9.780],
  ["M9", 425.360, 13.780],
  ["M9", 475.760, 5.780],
  ["M9", 475.760, 9.780],
  ["M9", 475.760, 13.780],
  ["M9", 526.160, 5.780],
  ["M9", 526.160, 9.780],
  ["M9", 526.160, 13.780],
  ["M9", 576.560, 5.780],
  ["M9", 576.560, 9.780],
  ["M9", 576.560, 13.780],
  ["M9", 626.960, 5.780],
  ["M9", 626.960, 9.780],
  ["M9", 626.960, 13.780],
  ["M9", 677.360, 5.780],
  ["M9", 677.360, 9.780],
  ["M9", 677.360, 13.780],
  ["M9", 50.960, 30.780],
  ["M9", 50.960, 34.780],
  ["M9", 50.960, 38.780],
  ["M9", 101.360, 30.780],
  ["M9", 101.360, 34.780],
  ["M9", 101.360, 38.780],
  ["M9", 151.760, 30.780],
  ["M9", 151.760, 34.780],
  ["M9", 151.760, 38.780],
  ["M9", 202.160, 30.780],
  ["M9", 202.160, 34.780],
  ["M9", 202.160, 38.780],
  ["M9", 252.560, 30.780],
  ["M9", 252.560, 34.780],
  ["M9", 252.560, 38.780],
  ["M9", 302.960, 30.780],
  ["M9", 302.960, 34.780],
  ["M9", 302.960, 38.780],
  ["M9", 353.360, 30.780],
  ["M9", 353.360, 34.780],
  ["M9", 353.360, 38.780],
  ["M9", 346.160, 30.780],
  ["M9", 346.160, 34.780],
  ["M9", 346.160, 38.780],
  ["M9", 403.760, 30.780],
  ["M9", 403.760, 34.780],
  ["M9", 403.760, 38.780],
  ["M9", 396.560, 30.780],
  ["M9", 396.560, 34.780],
  ["M9", 396.560, 38.780],
  ["M9", 454.160, 30.780],
  ["M9", 454.160, 34.780],
  ["M9", 454.160, 38.780],
  ["M9", 446.960, 30.780],
  ["M9", 446.960, 34.780],
  ["M9", 446.960, 38.780],
  ["M9", 504.560, 30.780],
  ["M9", 504.560, 34.780],
  ["M9", 504.560, 38.780],
  ["M9", 497.360, 30.780],
  ["M9", 497.360, 34.780],
  ["M9", 497.360, 38.780],
  ["M9", 554.960, 30.780],
  ["M9", 554.960, 34.780],
  ["M9", 554.960, 38.780],
  ["M9", 547.760, 30.780],
  ["M9", 547.760, 34.780],
  ["M9", 547.760, 38.780],
  ["M9", 605.360, 30.780],
  ["M9", 605.360, 34.780],
  ["M9", 605.360, 38.780],
  ["M9", 598.160, 30.780],
  ["M9", 598.160, 34.780],
  ["M9", 598.160, 38.780],
  ["M9", 655.760, 30.780],
  ["M9", 655.760, 34.780],
  ["M9", 655.760, 38.780],
  ["M9", 648.560, 30.780],
  ["M9", 648.560, 34.780],
  ["M9", 648.560, 38.780],
  ["M9", 29.360, 55.780],
  ["M9", 29.360, 59.780],
  ["M9", 29.360, 63.780],
  ["M9", 22.160, 55.780],
  ["M9", 22.160, 59.780],
  ["M9", 22.160, 63.780],
  ["M9", 79.760, 55.780],
  ["M9", 79.760, 59.780],
  ["M9", 79.760, 63.780],
  ["M9", 72.560, 55.780],
  ["M9", 72.560, 59.780],
  ["M9", 72.560, 63.780],
  ["M9", 130.160, 55.780],
  ["M9", 130.160, 59.780],
  ["M9", 130.160, 63.780],
  ["M9", 122.960, 55.780],
  ["M9", 122.960, 59.780],
  ["M9", 122.960, 63.780],
  ["M9", 180.560, 55.780],
  ["M9", 180.560, 59.780],
  ["M9", 180.560, 63.780],
  ["M9", 173.360, 55.780],
  ["M9", 173.360, 59.780],
  ["M9", 173.360, 63.780],
  ["M9", 223.760, 55.780],
  ["M9", 223.760, 59.780],
  ["M9", 223.760, 63.780],
  ["M9", 274.160, 55.780],
  ["M9", 274.160, 59.780],
  ["M9", 274.160, 63.780],
  ["M9", 324.560, 55.780],
  ["M9", 324.560, 59.780],
  ["M9", 324.560, 63.780],
  ["M9", 374.960, 55.780],
  ["M9", 374.960, 59.780],
  ["M9", 374.960, 63.780],
  ["M9", 425.360, 55.780],
  ["M9", 425.360, 59.780],
  ["M9", 425.360, 63.780],
  ["M9", 475.760, 55.780],
  ["M9", 475.760, 59.780],
  ["M9", 475.760, 63.780],
  ["M9", 526.160, 55.780],
  ["M9", 526.160, 59.780],
  ["M9", 526.160, 63.780],
  ["M9", 576.560, 55.780],
  ["M9", 576.560, 59.780],
  ["M9", 576.560, 63.780],
  ["M9", 626.960, 55.780],
  ["M9", 626.960, 59.780],
  ["M9", 626.960, 63.780],
  ["M9", 677.360, 55.780],
  ["M9", 677.360, 59.780],
  ["M9", 677.360, 63.780],
  ["M9", 50.960, 80.780],
  ["M9", 50.960, 84.780],
  ["M9", 50.960, 88.780],
  ["M9", 101.360, 80.780],
  ["M9", 101.360, 84.780],
  ["M9", 101.360, 88.780],
  ["M9", 151.760, 80.780],
  ["M9", 151.760, 84.780],
  ["M9", 151.760, 88.780],
  ["M9", 202.160, 80.780],
  ["M9", 202.160, 84.780],
  ["M9", 202.160, 88.780],
  ["M9", 252.560, 80.780],
  ["M9", 252.560, 84.780],
  ["M9", 252.560, 88.780],
  ["M9", 302.960, 80.780],
  ["M9", 302.960, 84.780],
  ["M9", 302.960, 88.780],
  ["M9", 353.360, 80.780],
  ["M9", 353.360, 84.780],
  ["M9", 353.360, 88.780],
  ["M9", 346.160, 80.780],
  ["M9", 346.160, 84.780],
  ["M9", 346.160, 88.780],
  ["M9", 403.760, 80.780],
  ["M9", 403.760, 84.780],
  ["M9", 403.760, 88.780],
  ["M9", 396.560, 80.780],
  ["M9", 396.560, 84.780],
  ["M9", 396.560, 88.780],
  ["M9", 454.160, 80.780],
  ["M9", 454.160, 84.780],
  ["M9", 454.160, 88.780],
  ["M9", 446.960, 80.780],
  ["M9", 446.960, 84.780],
  ["M9", 446.960, 88.780],
  ["M9", 504.560, 80.780],
  ["M9", 504.560, 84.780],
  ["M9", 504.560, 88.780],
  ["M9", 497.360, 80.780],
  ["M9", 497.360, 84.780],
  ["M9", 497.360, 88.780],
  ["M9", 554.960, 80.780],
  ["M9", 554.960, 84.780],
  ["M9", 554.960, 88.780],
  ["M9", 547.760, 80.780],
  ["M9", 547.760, 84.780],
  ["M9", 547.760, 88.780],
  ["M9", 605.360, 80.780],
  ["M9", 605.360, 84.780],
  ["M9", 605.360, 88.780],
  ["M9", 598.160, 80.780],
  ["M9", 598.160, 84.780],
  ["M9", 598.160, 88.780],
  ["M9", 655.760, 80.780],
  ["M9", 655.760, 84.780],
  ["M9", 655.760, 88.780],
  ["M9", 648.560, 80.780],
  ["M9", 648.560, 84.780],
  ["M9", 648.560, 88.780],
  ["M9", 29.360, 105.780],
  ["M9", 29.360, 109.780],
  ["M9", 29.360, 113.780],
  ["M9", 22.160, 105.780],
  ["M9", 22.160, 109.780],
  ["M9", 22.160, 113.780],
  ["M9", 79.760, 105.780],
  ["M9", 79.760, 109.780],
  ["M9", 79.760, 113.780],
  ["M9", 72.560, 105.780],
  ["M9", 72.560, 109.780],
  ["M9", 72.560, 113.780],
  ["M9", 130.160, 105.780],
  ["M9", 130.160, 109.780],
  ["M9", 130.160, 113.780],
  ["M9", 122.960, 105.780],
  ["M9", 122.960, 109.780],
  ["M9", 122.960, 113.780],
  ["M9", 180.560, 105.780],
  ["M9", 180.560, 109.780],
  ["M9", 180.560, 113.780],
  ["M9", 173.360, 105.780],
  ["M9", 173.360, 109.780],
  ["M9", 173.360, 113.780],
  ["M9", 223.760, 105.780],
  ["M9", 223.760, 109.780],
  ["M9", 223.760, 113.780],
  ["M9", 274.160, 105.780],
  ["M9", 274.160, 109.780],
  ["M9", 274.160, 113.780],
  ["M9", 324.560, 105.780],
  ["M9", 324.560, 109.780],
  ["M9", 324.560, 113.780],
  ["M9", 374.960, 105.780],
  ["M9", 374.960, 109.780],
  ["M9", 374.960, 113.780],
  ["M9", 425.360, 105.780],
  ["M9", 425.360, 109.780],
  ["M9", 425.360, 113.780],
  ["M9", 475.760, 105.780],
  ["M9", 475.760, 109.780],
  ["M9", 475.760, 113.780],
  ["M9", 526.160, 105.780],
  ["M9", 526.160, 109.780],
  ["M9", 526.160, 113.780],
  ["M9", 576.560, 105.780],
  ["M9", 576.560, 109.780],
  ["M9", 576.560, 113.780],
  ["M9", 626.960, 105.780],
  ["M9", 626.960, 109.780],
  ["M9", 626.960, 113.780],
  ["M9", 677.360, 105.780],
  ["M9", 677.360, 109.780],
  ["M9", 677.360, 113.780],
  ["M9", 50.960, 130.780],
  ["M9", 50.960, 134.780],
  ["M9", 50.960, 138.780],
  ["M9", 101.360, 130.780],
  ["M9", 101.360, 134.780],
  ["M9", 101.360, 138.780],
  ["M9", 151.760, 130.780],
  ["M9", 151.760, 134.780],
  ["M9", 151.760, 138.780],
  ["M9", 202.160, 130.780],
  ["M9", 202.160, 134.780],
  ["M9", 202.160, 138.780],
  ["M9", 252.560, 130.780],
  ["M9", 252.560, 134.780],
  ["M9", 252.560, 138.780],
  ["M9", 302.960, 130.780],
  ["M9", 302.960, 134.780],
  ["M9", 302.960, 138.780],
  ["M9", 353.360, 130.780],
  ["M9", 353.360, 134.780],
  ["M9", 353.360, 138.780],
  ["M9", 346.160, 130.780],
  ["M9", 346.160, 134.780],
  ["M9", 346.160, 138.780],
  ["M9", 403.760, 130.780],
  ["M9", 403.760, 134.780],
  ["M9", 403.760, 138.780],
  ["M9", 396.560, 130.780],
  ["M9", 396.560, 134.780],
  ["M9", 396.560, 138.780],
  ["M9", 454.160, 130.780],
  ["M9", 454.160, 134.780],
  ["M9", 454.160, 138.780],
  ["M9", 446.960, 130.780],
  ["M9", 446.960, 134.780],
  ["M9", 446.960, 138.780],
  ["M9", 504.560, 130.780],
  ["M9", 504.560, 134.780],
  ["M9", 504.560, 138.780],
  ["M9", 497.360, 130.780],
  ["M9", 497.360, 134.780],
  ["M9", 497.360, 138.780],
  ["M9", 554.960, 130.780],
  ["M9", 554.960, 134.780],
  ["M9", 554.960, 138.780],
  ["M9", 547.760, 130.780],
  ["M9", 547.760, 134.780],
  ["M9", 547.760, 138.780],
  ["M9", 605.360, 130.780],
  ["M9", 605.360, 134.780],
  ["M9", 605.360, 138.780],
  ["M9", 598.160, 130.780],
  ["M9", 598.160, 134.780],
  ["M9", 598.160, 138.780],
  ["M9", 655.760, 130.780],
  ["M9", 655.760, 134.780],
  ["M9", 655.760, 138.780],
  ["M9", 648.560, 130.780],
  ["M9", 648.560, 134.780],
  ["M9", 648.560, 138.780],
  ["M9", 29.360, 155.780],
  ["M9", 29.360, 159.780],
  ["M9", 29.360, 163.780],
  ["M9", 22.160, 155.780],
  ["M9", 22.160, 159.780],
  ["M9", 22.160, 163.780],
  ["M9", 79.760, 155.780],
  ["M9", 79.760, 159.780],
  ["M9", 79.760, 163.780],
  ["M9", 72.560, 155.780],
  ["M9", 72.560, 159.780],
  ["M9", 72.560, 163.780],
  ["M9", 130.160, 155.780],
  ["M9", 130.160, 159.780],
  ["M9", 130.160, 163.780],
  ["M9", 122.960, 155.780],
  ["M9", 122.960, 159.780],
  ["M9", 122.960, 163.780],
  ["M9", 180.560, 155.780],
  ["M9", 180.560, 159.780],
  ["M9", 180.560, 163.780],
  ["M9", 173.360, 155.780],
  ["M9", 173.360, 159.780],
  ["M9", 173.360, 163.780],
  ["M9", 223.760, 155.780],
  ["M9", 223.760, 159.780],
  ["M9", 223.760, 163.780],
  ["M9", 274.160, 155.780],
  ["M9", 274.160, 159.780],
  ["M9", 274.160, 163.780],
  ["M9", 324.560, 155.780],
  ["M9", 324.560, 159.780],
  ["M9", 324.560, 163.780],
  ["M9", 374.960, 155.780],
  ["M9", 374.960, 159.780],
  ["M9", 374.960, 163.780],
  ["M9", 425.360, 155.780],
  ["M9", 425.360, 159.780],
  ["M9", 425.360, 163.780],
  ["M9", 475.760, 155.780],
  ["M9", 475.760, 159.780],
  ["M9", 475.760, 163.780],
  ["M9", 526.160, 155.780],
  ["M9", 526.160, 159.780],
  ["M9", 526.160, 163.780],
  ["M9", 576.560, 155.780],
  ["M9", 576.560, 159.780],
  ["M9", 576.560, 163.780],
  ["M9", 626.960, 155.780],
  ["M9", 626.960, 159.780],
  ["M9", 626.960, 163.780],
  ["M9", 677.360, 155.780],
  ["M9", 677.360, 159.780],
  ["M9", 677.360, 163.780],
]
sources.VSS = [
  ["M9", 54.560, 5.780],
  ["M9", 54.560, 9.780],
  ["M9", 54.560, 13.780],
  ["M9", 47.360, 5.780],
  ["M9", 47.360, 9.780],
  ["M9", 47.360, 13.780],
  ["M9", 104.960, 5.780],
  ["M9", 104.960, 9.780],
  ["M9", 104.960, 13.780],
  ["M9", 97.760, 5.780],
  ["M9", 97.760, 9.780],
  ["M9", 97.760, 13.780],
  ["M9", 155.360, 5.780],
  ["M9", 155.360, 9.780],
  ["M9", 155.360, 13.780],
  ["M9", 148.160, 5.780],
  ["M9", 148.160, 9.780],
  ["M9", 148.160, 13.780],
  ["M9", 205.760, 5.780],
  ["M9", 205.760, 9.780],
  ["M9", 205.760, 13.780],
  ["M9", 198.560, 5.780],
  ["M9", 198.560, 9.780],
  ["M9", 198.560, 13.780],
  ["M9", 248.960, 5.780],
  ["M9", 248.960, 9.780],
  ["M9", 248.960, 13.780],
  ["M9", 299.360, 5.780],
  ["M9", 299.360, 9.780],
  ["M9", 299.360, 13.780],
  ["M9", 349.760, 5.780],
  ["M9", 349.760, 9.780],
  ["M9", 349.760, 13.780],
  ["M9", 400.160, 5.780],
  ["M9", 400.160, 9.780],
  ["M9", 400.160, 13.780],
  ["M9", 450.560, 5.780],
  ["M9", 450.560, 9.780],
  ["M9", 450.560, 13.780],
  ["M9", 500.960, 5.780],
  ["M9", 500.960, 9.780],
  ["M9", 500.960, 13.780],
  ["M9", 551.360, 5.780],
  ["M9", 551.360, 9.780],
  ["M9", 551.360, 13.780],
  ["M9", 601.760, 5.780],
  ["M9", 601.760, 9.780],
  ["M9", 601.760, 13.780],
  ["M9", 652.160, 5.780],
  ["M9", 652.160, 9.780],
  ["M9", 652.160, 13.780],
  ["M9", 25.760, 30.780],
  ["M9", 25.760, 34.780],
  ["M9", 25.760, 38.780],
  ["M9", 76.160, 30.780],
  ["M9", 76.160, 34.780],
  ["M9", 76.160, 38.780],
  ["M9", 126.560, 30.780],
  ["M9", 126.560, 34.780],
  ["M9", 126.560, 38.780],
  ["M9", 176.960, 30.780],
  ["M9", 176.960, 34.780],
  ["M9", 176.960, 38.780],
  ["M9", 227.360, 30.780],
  ["M9", 227.360, 34.780],
  ["M9", 227.360, 38.780],
  ["M9", 277.760, 30.780],
  ["M9", 277.760, 34.780],
  ["M9", 277.760, 38.780],
  ["M9", 328.160, 30.780],
  ["M9", 328.160, 34.780],
  ["M9", 328.160, 38.780],
  ["M9", 320.960, 30.780],
  ["M9", 320.960, 34.780],
  ["M9", 320.960, 38.780],
  ["M9", 378.560, 30.780],
  ["M9", 378.560, 34.780],
  ["M9", 378.560, 38.780],
  ["M9", 371.360, 30.780],
  ["M9", 371.360, 34.780],
  ["M9", 371.360, 38.780],
  ["M9", 428.960, 30.780],
  ["M9", 428.960, 34.780],
  ["M9", 428.960, 38.780],
  ["M9", 421.760, 30.780],
  ["M9", 421.760, 34.780],
  ["M9", 421.760, 38.780],
  ["M9", 479.360, 30.780],
  ["M9", 479.360, 34.780],
  ["M9", 479.360, 38.780],
  ["M9", 472.160, 30.780],
  ["M9", 472.160, 34.780],
  ["M9", 472.160, 38.780],
  ["M9", 529.760, 30.780],
  ["M9", 529.760, 34.780],
  ["M9", 529.760, 38.780],
  ["M9", 522.560, 30.780],
  ["M9", 522.560, 34.780],
  ["M9", 522.560, 38.780],
  ["M9", 580.160, 30.780],
  ["M9", 580.160, 34.780],
  ["M9", 580.160, 38.780],
  ["M9", 572.960, 30.780],
  ["M9", 572.960, 34.780],
  ["M9", 572.960, 38.780],
  ["M9", 630.560, 30.780],
  ["M9", 630.560, 34.780],
  ["M9", 630.560, 38.780],
  ["M9", 623.360, 30.780],
  ["M9", 623.360, 34.780],
  ["M9", 623.360, 38.780],
  ["M9", 673.760, 30.780],
  ["M9", 673.760, 34.780],
  ["M9", 673.760, 38.780],
  ["M9", 54.560, 55.780],
  ["M9", 54.560, 59.780],
  ["M9", 54.560, 63.780],
  ["M9", 47.360, 55.780],
  ["M9", 47.360, 59.780],
  ["M9", 47.360, 63.780],
  ["M9", 104.960, 55.780],
  ["M9", 104.960, 59.780],
  ["M9", 104.960, 63.780],
  ["M9", 97.760, 55.780],
  ["M9", 97.760, 59.780],
  ["M9", 97.760, 63.780],
  ["M9", 155.360, 55.780],
  ["M9", 155.360, 59.780],
  ["M9", 155.360, 63.780],
  ["M9", 148.160, 55.780],
  ["M9", 148.160, 59.780],
  ["M9", 148.160, 63.780],
  ["M9", 205.760, 55.780],
  ["M9", 205.760, 59.780],
  ["M9", 205.760, 63.780],
  ["M9", 198.560, 55.780],
  ["M9", 198.560, 59.780],
  ["M9", 198.560, 63.780],
  ["M9", 248.960, 55.780],
  ["M9", 248.960, 59.780],
  ["M9", 248.960, 63.780],
  ["M9", 299.360, 55.780],
  ["M9", 299.360, 59.780],
  ["M9", 299.360, 63.780],
  ["M9", 349.760, 55.780],
  ["M9", 349.760, 59.780],
  ["M9", 349.760, 63.780],
  ["M9", 400.160, 55.780],
  ["M9", 400.160, 59.780],
  ["M9", 400.160, 63.780],
  ["M9", 450.560, 55.780],
  ["M9", 450.560, 59.780],
  ["M9", 450.560, 63.780],
  ["M9", 500.960, 55.780],
  ["M9", 500.960, 59.780],
  ["M9", 500.960, 63.780],
  ["M9", 551.360, 55.780],
  ["M9", 551.360, 59.780],
  ["M9", 551.360, 63.780],
  ["M9", 601.760, 55.780],
  ["M9", 601.760, 59.780],
  ["M9", 601.760, 63.780],
  ["M9", 652.160, 55.780],
  ["M9", 652.160, 59.780],
  ["M9", 652.160, 63.780],
  ["M9", 25.760, 80.780],
  ["M9", 25.760, 84.780],
  ["M9", 25.760, 88.780],
  ["M9", 76.160, 80.780],
  ["M9", 76.160, 84.780],
  ["M9", 76.160, 88.780],
  ["M9", 126.560, 80.780],
  ["M9", 126.560, 84.780],
  ["M9", 126.560, 88.780],
  ["M9", 176.960, 80.780],
  ["M9", 176.960, 84.780],
  ["M9", 176.960, 88.780],
  ["M9", 227.360, 80.780],
  ["M9", 227.360, 84.780],
  ["M9", 227.360, 88.780],
  ["M9", 277.760, 80.780],
  ["M9", 277.760, 84.780],
  ["M9", 277.760, 88.780],
  ["M9", 328.160, 80.780],
  ["M9", 328.160, 84.780],
  ["M9", 328.160, 88.780],
  ["M9", 320.960, 80.780],
  ["M9", 320.960, 84.780],
  ["M9", 320.960, 88.780],
  ["M9", 378.560, 80.780],
  ["M9", 378.560, 84.780],
  ["M9", 378.560, 88.780],
  ["M9", 371.360, 80.780],
  ["M9", 371.360, 84.780],
  ["M9", 371.360, 88.780],
  ["M9", 428.960, 80.780],
  ["M9", 428.960, 84.780],
  ["M9", 428.960, 88.780],
  ["M9", 421.760, 80.780],
  ["M9", 421.760, 84.780],
  ["M9", 421.760, 88.780],
  ["M9", 479.360, 80.780],
  ["M9", 479.360, 84.780],
  ["M9", 479.360, 88.780],
  ["M9", 472.160, 80.780],
  ["M9", 472.160, 84.780],
  ["M9", 472.160, 88.780],
  ["M9", 529.760, 80.780],
  ["M9", 529.760, 84.780],
  ["M9", 529.760, 88.780],
  ["M9", 522.560, 80.780],
  ["M9", 522.560, 84.780],
  ["M9", 522.560, 88.780],
  ["M9", 580.160, 80.780],
  ["M9", 580.160, 84.780],
  ["M9", 580.160, 88.780],
  ["M9", 572.960, 80.780],
  ["M9", 572.960, 84.780],
  ["M9", 572.960, 88.780],
  ["M9", 630.560, 80.780],
  ["M9", 630.560, 84.780],
  ["M9", 630.560, 88.780],
  ["M9", 623.360, 80.780],
  ["M9", 623.360, 84.780],
  ["M9", 623.360, 88.780],
  ["M9", 673.760, 80.780],
  ["M9", 673.760, 84.780],
  ["M9", 673.760, 88.780],
  ["M9", 54.560, 105.780],
  ["M9", 54.560, 109.780],
  ["M9", 54.560, 113.780],
  ["M9", 47.360, 105.780],
  ["M9", 47.360, 109.780],
  ["M9", 47.360, 113.780],
  ["M9", 104.960, 105.780],
  ["M9", 104.960, 109.780],
  ["M9", 104.960, 113.780],
  ["M9", 97.760, 105.780],
  ["M9", 97.760, 109.780],
  ["M9", 97.760, 113.780],
  ["M9", 155.360, 105.780],
  ["M9", 155.360, 109.780],
  ["M9", 155.360, 113.780],
  ["M9", 148.160, 105.780],
  ["M9", 148.160, 109.780],
  ["M9", 148.160, 113.780],
  ["M9", 205.760, 105.780],
  ["M9", 205.760, 109.780],
  ["M9", 205.760, 113.780],
  ["M9", 198.560, 105.780],
  ["M9", 198.560, 109.780],
  ["M9", 198.560, 113.780],
  ["M9", 248.960, 105.780],
  ["M9", 248.960, 109.780],
  ["M9", 248.960, 113.780],
  ["M9", 299.360, 105.780],
  ["M9", 299.360, 109.780],
  ["M9", 299.360, 113.780],
  ["M9", 349.760, 105.780],
  ["M9", 349.760, 109.780],
  ["M9", 349.760, 113.780],
  ["M9", 400.160, 105.780],
  ["M9", 400.160, 109.780],
  ["M9", 400.160, 113.780],
  ["M9", 450.560, 105.780],
  ["M9", 450.560, 109.780],
  ["M9", 450.560, 113.780],
  ["M9", 500.960, 105.780],
  ["M9", 500.960, 109.780],
  ["M9", 500.960, 113.780],
  ["M9", 551.360, 105.780],
  ["M9", 551.360, 109.780],
  ["M9", 551.360, 113.780],
  ["M9", 601.760, 105.780],
  ["M9", 601.760, 109.780],
  ["M9", 601.760, 113.780],
  ["M9", 652.160, 105.780],
  ["M9", 652.160, 109.780],
  ["M9", 652.160, 113.780],
  ["M9", 25.760, 130.780],
  ["M9", 25.760, 134.780],
  ["M9", 25.760, 138.780],
  ["M9", 76.160, 130.780],
  ["M9", 76.160, 134.780],
  ["M9", 76.160, 138.780],
  ["M9", 126.560, 130.780],
  ["M9", 126.560, 134.780],
  ["M9", 126.560, 138.780],
  ["M9", 176.960, 130.780],
  ["M9", 176.960, 134.780],
  ["M9", 176.960, 138.780],
  ["M9", 227.360, 130.780],
  ["M9", 227.360, 134.780],
  ["M9", 227.360, 138.780],
  ["M9", 277.760, 130.780],
  ["M9", 277.760, 134.780],
  ["M9", 277.760, 138.780],
  ["M9", 328.160, 130.780],
  ["M9", 328.160, 134.780],
  ["M9", 328.160, 138.780],
  ["M9", 320.960, 130.780],
  ["M9", 320.960, 134.780],
  ["M9", 320.960, 138.780],
  ["M9", 378.560, 130.780],
  ["M9", 378.560, 134.780],
  ["M9", 378.560, 138.780],
  ["M9", 371.360, 130.780],
  ["M9", 371.360, 134.780],
  ["M9", 371.360, 138.780],
  ["M9", 428.960, 130.780],
  ["M9", 428.960, 134.780],
  ["M9", 428.960, 138.780],
  ["M9", 421.760, 130.780],
  ["M9", 421.760, 134.780],
  ["M9", 421.760, 138.780],
  ["M9", 479.360, 130.780],
  ["M9", 479.360, 134.780],
  ["M9", 479.360, 138.780],
  ["M9", 472.160, 130.780],
  ["M9", 472.160, 134.780],
  ["M9", 472.160, 138.780],
  ["M9", 529.760, 130.780],
  ["M9", 529.760, 134.780],
  ["M9", 529.760, 138.780],
  ["M9", 522.560, 130.780],
  ["M9", 522.560, 134.780],
  ["M9", 522.560, 138.780],
  ["M9", 580.160, 130.780],
  ["M9", 580.160, 134.780],
  ["M9", 580.160, 138.780],
  ["M9", 572.960, 130.780],
  ["M9", 572.960, 134.780],
  ["M9", 572.960, 138.780],
  ["M9", 630.560, 130.780],
  ["M9", 630.560, 134.780],
  ["M9", 630.560, 138.780],
  ["M9", 623.360, 130.780],
  ["M9", 623.360, 134.780],
  ["M9", 623.360, 138.780],
  ["M9", 673.760, 130.780],
  ["M9", 673.760, 134.780],
  ["M9", 673.760, 138.780],
  ["M9", 54.560, 155.780],
  ["M9", 54.560, 159.780],
  ["M9", 54.560, 163.780],
  ["M9", 47.360, 155.780],
  ["M9", 47.360, 159.780],
  ["M9", 47.360, 163.780],
  ["M9", 104.960, 155.780],
  ["M9", 104.960, 159.780],
  ["M9", 104.960, 163.780],
  ["M9", 97.760, 155.780],
  ["M9", 97.760, 159.780],
  ["M9", 97.760, 163.780],
  ["M9", 155.360, 155.780],
  ["M9", 155.360, 159.780],
  ["M9", 155.360, 163.780],
  ["M9", 148.160, 155.780],
  ["M9", 148.160, 159.780],
  ["M9", 148.160, 163.780],
  ["M9", 205.760, 155.780],
  ["M9", 205.760, 159.780],
  ["M9", 205.760, 163.780],
  ["M9", 198.560, 155.780],
  ["M9", 198.560, 159.780],
  ["M9", 198.560, 163.780],
  ["M9", 248.960, 155.780],
  ["M9", 248.960, 159.780],
  ["M9", 248.960, 163.780],
  ["M9", 299.360, 155.780],
  ["M9", 299.360, 159.780],
  ["M9", 299.360, 163.780],
  ["M9", 349.760, 155.780],
  ["M9", 349.760, 159.780],
  ["M9", 349.760, 163.780],
  ["M9", 400.160, 155.780],
  ["M9", 400.160, 159.780],
  ["M9", 400.160, 163.780],
  ["M9", 450.560, 155.780],
  ["M9", 450.560, 159.780],
  ["M9", 450.560, 163.780],
  ["M9", 500.960, 155.780],
  ["M9", 500.960, 159.780],
  ["M9", 500.960, 163.780],
  ["M9", 551.360, 155.780],
  ["M9", 551.360, 159.780],
  ["M9", 551.360, 163.780],
  ["M9", 601.760, 155.780],
  ["M9", 601.760, 159.780],
  ["M9", 601.760, 163.780],
  ["M9", 652.160, 155.780],
  ["M9", 652.160, 159.780],
  ["M9", 652.160, 163.780],
]
