source constraints/gemv_top.func.sdc

# Deliberate fault: 625 ps of setup uncertainty leaves 263.8 ps of the core
# period, far less than the longest paths of either level need
set_clock_uncertainty -setup 625.0 [get_clocks clk]
