# Units are ps and fF, as in the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# These are the constraints of the flow without the inputs' driving cell. The timing
# model would count that cell's delay into every arc, clock included, and the top
# drives the slice's pins with its own cells.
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
set_load 49 [all_outputs]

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
# scan_en stays free, so that the model holds the shift paths for both modes of the top.
set scan_share 0.3
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {$scan_share * $clk_period}] [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {$scan_share * $clk_period}] [get_ports scan_out*]
