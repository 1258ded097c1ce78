# Both clocks run at the shift rate of 100 MHz.
set clk_period 10000
set pclk_period 10000
set scan_share 0.3

# Scan shift: scan_en is left free. Held at 1 by case analysis, it would stop the
# clock at every kit clock gate, and the registers behind them would go untimed.
# Free, it times the scan links and the functional paths at the shift period,
# and its own paths get the 3 ns scan budget like the other scan ports.

source constraints/cgd_top.sdc
