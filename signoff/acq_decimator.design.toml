[limits]
# Synthesis is held to 1.5 times the corrected planned size of 16,200 cells
# (24,300), which is 0.75 of the locked 32,400.
size_ratio = 0.75

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# EXTRA BENCH
# Tests beside the locked bench: DROP_COUNT reads 0 in an acquisition reset
# (RV-2), TRIGGER across an APB reset and a pclk stop, reads held through
# presetn and the wait states after it.
[[extra_bench]]
top = "review_tb"
files = ["tests/review/review_tb.sv"]
plusargs = ["+test=drop_reset", "+test=trigger_reset", "+test=trigger_pclk_stop", "+test=held_read",
            "+test=presetn_waits"]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.arm_req", "u_apb_regs.commit_req", "u_capture_ring.arm_ack", "u_rate_control.commit_ack",
        "u_rate_control.active_run", "u_capture_ring.status_arm_wait", "u_capture_ring.status_ring",
        "u_bin_packer.drop_gray", "u_acq_input.acq_run"]
reason = "single levels, each into its own two-stage sync_bit: the ARM and COMMIT four-phase handshakes, the ring state (Gray coded), the running and pending flags, the Gray-coded drop count and the run flag (Interface specification, sections Rate change and Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.shadow_length", "u_apb_regs.shadow_recip", "u_apb_regs.shadow_shift", "u_apb_regs.shadow_run"]
reason = "shadow rate registers, held by the inhibit from COMMIT until the acknowledge; rate_control takes them only at a bin boundary after the commit request has passed u_commit_req_sync (Interface specification, section Rate change)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.post_count"]
reason = "post-trigger count P, held while ARM_BUSY; capture_ring copies it when the arm request, through u_arm_req_sync, is taken (Interface specification, section Ring capture)"

[[crossing]]
scheme = "qualified"
from = ["u_capture_ring.stop_index", "u_capture_ring.trigger_index", "u_capture_ring.trigger_slot"]
reason = "trigger fields, held by the acquisition side from one cycle before STOPPED until the next trigger; apb_regs samples them while the synchronized ring state is not IDLE, at the edges at which the ring state synchronizer samples, carries each sample through two stages beside it and copies it into TRIGGER only when the ring state of the same edge reads STOPPED (Specification, section Crossings)"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[29]", "pwdata[30]"]
reason = "paddr bits 1:0 are ignored and these pwdata bits are reserved in every writable register (Interface specification, sections Ports and Register map)"

# PORT BUDGETS OF THE SCAN PORTS AND OF SHIFT MODE
# The tester's budget in func is a fifth of the chain's clock period, so it
# follows the grade: 2.666 ns at 13.333 ns and 2.0 ns at 10 ns on acq_clk,
# 5.0 ns on pclk.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 20.0]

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

# CLOCK TREE TARGETS
# The port registers' clock arrival is held to 0.084 ns of the mean at every
# corner (specification, Budget), tighter than the 0.5 ns that the clocks
# check allows. Sign-off measures port_skew_ns; this goal judges it.
[[goal]]
figure = "port_skew_ns"
max = 0.084
