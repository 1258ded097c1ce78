# Units are ps and fF, as in the ASAP7 libraries.
source /opt/signoff/sdc.tcl

if {![info exists clk_period]} {
  set clk_period 709
}

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# BOUNDARY
# Outputs drive the top's band wire, about 270 um of M6 at 0.18 fF/um for an outer slice.
set_load 49 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set outside [at_mean_arrival clk]

# DOWNLINK AND RESET
set downlink [get_ports {dl_valid dl_kind* dl_addr* dl_data* rst_n}]
set_input_delay {*}$outside -min 20 $downlink
set_input_delay {*}$outside -max 400 $downlink

# UPLINK
set uplink [get_ports {ul_valid ul_kind* ul_data*}]
set_output_delay {*}$outside -min 0 $uplink
set_output_delay {*}$outside -max 400 $uplink

# SCAN
# The shift budget is 30% of the period. scan_en stays free here, so that the flow
# times and repairs the shift paths; the mode files hold it.
set scan_share 0.3
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {$scan_share * $clk_period}] [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {$scan_share * $clk_period}] [get_ports scan_out*]
