include = "signoff/acq_decimator.limits.toml"
design = "design.json"

[limits]
# The requirements plan about 35,000 cells; 0.75 of the locked 70,000 holds
# synthesis to 1.5 times that plan.
size_ratio = 0.75

[files]
synth = "build/flow/synth/d15/acq_decimator.v"
def = "build/flow/final/acq_decimator.def"
gds = "build/flow/final/acq_decimator.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/acq_decimator.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_decimator.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the four chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["acq_rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["acq_rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in test, so the raw resets reach the flops"

[[crossing]]
scheme = "static"
from = ["scan_en", "scan_mode"]
reason = "test inputs, held by case analysis in every mode and static in functional use"

# PORT BUDGETS OF THE SCAN PORTS AND OF SHIFT MODE
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]"]
modes = ["func"]
input_ns = [0.0, 2.666]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["func"]
output_ns = [0.0, 2.666]

[[timing.port]]
name = "scan_in[3]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[3]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["adc_data*", "adc_trig*"]
modes = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "drain_ready"
modes = ["shift"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = ["drain_data*", "drain_tag*", "drain_valid"]
modes = ["shift"]
output_ns = [0.0, 6.7]
load_ff = 25

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["shift"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 11.0]
