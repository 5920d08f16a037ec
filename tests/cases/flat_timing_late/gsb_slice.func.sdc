source flow/sdc/gsb_slice.func.sdc

# 400 ps of source latency, which takes the slice's own insertion delay past 595 ps
set_clock_latency -source 400 [get_clocks core_clk]
