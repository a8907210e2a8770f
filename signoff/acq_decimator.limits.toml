kind = "block"
kit = "sky130hd"
cells = 32400

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[[timing.clock]]
name = "acq_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["adc_data*", "adc_trig*"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["drain_data*", "drain_tag*", "drain_valid"]
modes = ["func"]
output_ns = [0.0, 6.7]
load_ff = 25

[[timing.port]]
name = "drain_ready"
modes = ["func"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[goal]]
figure = "bench_ring_rate_pct"
min = 100

[[goal]]
figure = "bench_bin_rate_pct"
min = 100

[[goal]]
figure = "die_area_um2"
max = 4089100
