set clk_period 10000
source constraints/cgd_slice.sdc

# MODE
# Shift mode: the scan flops take SI and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]
