set clk_period 709
source constraints/cgd_slice.sdc

# MODE
# Functional mode: the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
