include = "signoff/cgd_slice.limits.toml"
design = "designs/cgd_slice.json"

[vars]
layout = "build/cgd_slice"

[files]
synth = "build/cgd_slice/synth.v"
def = "$layout/11_final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cgd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgd_slice_shift.sdc"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["dl_addr[7]"]
reason = "no downlink command uses the top bit of dl_addr; the CHAN address is [6:0], the pass commands take [2:0] and YSMP [0]"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains by location"

# PORT BUDGETS
# The boundary budgets hold in both modes. The scan budget is 30% of the period of
# the mode, which is 3.0 ns in shift.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "dl_*"
modes = ["func", "shift"]
input_ns = [0.020, 0.400]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.020, 0.400]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ul_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.400]
load_ff = 49

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.020, 0.2127]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.020, 0.2127]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2127]
load_ff = 49

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.020, 3.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.020, 3.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 49
