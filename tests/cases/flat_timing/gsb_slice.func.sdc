source flow/sdc/gsb_slice.func.sdc

# 100 ps off the core period and 20 ps more hold uncertainty, which the routed slice does not meet
create_clock -name core_clk -period 1076 [get_ports clk]
set_clock_uncertainty -hold 30 [get_clocks core_clk]
