set clk_period 10000
source constraints/cgd_slice.sdc

# MODE
# Shift mode leaves scan_en free. Held at 1 by case analysis, it would stop the
# clock at every kit clock gate, and the registers behind them would go untimed.
