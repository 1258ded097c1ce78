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

# APB READ PATH BEHIND THE TREE
# The read data is combinational from the address through the register decode to
# prdata. Sign-off's budgets of 3 ns at each side leave it more than 3 ns to
# spare, so the repair never sized it and its delay followed the placement. From
# the clock tree on, the layout gives the APB outputs the budget of
# apb_flow_output_budget (flow/top/settings.tcl), which leaves the decode and the
# read mux less than half a nanosecond from the address; the placement is left as
# it was. Flat timing, which reads this file without the layout's settings, keeps
# sign-off's budgets.
if {[info exists ::clock_tree_built] && $::clock_tree_built && [info exists ::apb_flow_output_budget]} {
  set_output_delay {*}$apb_edge -max $::apb_flow_output_budget $apb_outputs
}
