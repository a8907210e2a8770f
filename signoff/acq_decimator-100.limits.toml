[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "acq_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]
