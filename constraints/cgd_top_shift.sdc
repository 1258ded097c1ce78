# Both clocks run at the shift rate of 100 MHz.
set clk_period 10000
set pclk_period 10000
set scan_share 0.3

# Scan shift: scan_en is held high, so every flop takes SI and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/cgd_top.sdc
