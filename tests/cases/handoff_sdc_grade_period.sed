# Give the core clock of a base hand-off SDC the 900 MHz grade's period of 1.110 ns
/-name clk /s/-period [0-9.]*/-period 1110.0000/
