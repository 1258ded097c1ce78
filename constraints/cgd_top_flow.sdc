source constraints/cgd_top.sdc

# SCAN ENABLE IN THE FLOW
# The layout flow leaves scan_en free, so that it gets a buffer tree and its
# paths get hold repair. It changes only at the shift rate, and both sign-off
# modes hold it by case analysis. Behind the tree its func-period budget cannot
# hold: the slices' clock pins are reached about 220 ps before the top's
# registers, and a slice asks 170 ps of setup at its scan_en pin. In the flow its
# paths therefore take 14 core periods, about the 10 ns shift period.
set_multicycle_path -setup 14 -from [get_ports scan_en]
set_multicycle_path -hold 13 -from [get_ports scan_en]
