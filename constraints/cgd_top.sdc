set_units -time ps -capacitance fF

# The sign-off modes set these before sourcing this file.
if {![info exists clk_period]} {
    set clk_period 709
}
if {![info exists pclk_period]} {
    set pclk_period 10000
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The state and y-buffer memories have only a typical view, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# PORT ELECTRICAL
set stream_inputs [get_ports {chan_tdata* chan_tvalid chan_tlast chan_tuser* rx_tdata* rx_tvalid rx_tlast rx_tuser* eq_tready}]
set stream_outputs [get_ports {eq_tdata* eq_tvalid eq_tlast eq_tuser chan_tready rx_tready}]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 39} {incr bit} {
    lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set apb_scan_input [get_ports {scan_in[39]}]
set apb_scan_output [get_ports {scan_out[39]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE STREAMS
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 284 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 319 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# APB
set apb_edge [at_mean_arrival pclk]
set_input_delay {*}$apb_edge -max 3000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 3000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# SCAN
# In shift the scan ports take 30% of the 10 ns period. At the core period they
# take 10%: the slices' chains pass through the top, and a slice takes 30% at its
# own scan pins, so the rest of the period must hold the wire across the inner
# slice and the top's port.
if {![info exists scan_share]} {
    set scan_share 0.1
}
set core_scan_budget [expr {$scan_share * $clk_period}]
set apb_scan_budget [expr {$scan_share * $pclk_period}]
set_input_delay {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max $apb_scan_budget $apb_scan_input
set_input_delay {*}$apb_edge -min 0 $apb_scan_input
set_output_delay {*}$apb_edge -max $apb_scan_budget $apb_scan_output
set_output_delay {*}$apb_edge -min 0 $apb_scan_output

# scan_en is timed against clk alone. Its paths into the pclk chain and the APB
# clock gates then fall under the clk to pclk bound below.
set_input_delay {*}$core_edge -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# RESETS
# Both reset pins are asynchronous and reach only the first stage of their
# domain's two-flop synchronizer. The bound of one period keeps the wire short,
# and hold is not checked because the synchronizer resolves either outcome.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# The settings word and its request toggle cross from pclk to clk. The toggle
# enters a two-flop synchronizer and the word is held until the acknowledge
# returns, so one core period bounds the skew between them and no hold check
# applies across the unrelated clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The status bits, the acknowledge and reset echoes, and the held measurement
# word cross from clk to pclk through two-flop synchronizers or behind one.
# One core period bounds them for the same reason.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
