# core_clk of the 1,200 MHz grade, in ps
set grade_period 833
