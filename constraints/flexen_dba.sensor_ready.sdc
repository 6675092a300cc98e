# Release 1.3, read after the block's constraints in both modes

# Sensor ready synchronizer
# The sensor domain's reset stage (u_sensor_reset.stage[1]) is synchronized into clk by two flops.
# It is the only path from sensor_clk into clk, and the two clocks are asynchronous. We bound it to
# one clk period with the clock latencies ignored, so that a change reaches the first stage within
# a cycle, and drop hold, which has no meaning between unrelated clocks.
set ready_period [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks clk] $ready_period
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks clk]
