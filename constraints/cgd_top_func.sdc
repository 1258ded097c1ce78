set clk_period 709
set pclk_period 10000

# Functional operation: scan_en is tied low by the system, so the scan muxes
# select D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/cgd_top.sdc
