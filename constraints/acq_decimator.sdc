# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# times both clocks at their functional periods with scan_en and scan_mode
# free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "acq_decimator.sdc: unknown mode $mode"
}

# GRADE
# The acquisition period of the speed grade: 13.333 ns for the 75 MHz grade
# and 10 ns for the 100 MHz grade. Sign-off sets ACQ_PERIOD_NS for each grade.
# The flow leaves it unset and closes at the faster grade.
set acq_grade_period 10.0
if {[info exists ::ACQ_PERIOD_NS]} {
    set acq_grade_period $::ACQ_PERIOD_NS
} elseif {[info exists ::env(ACQ_PERIOD_NS)]} {
    set acq_grade_period $::env(ACQ_PERIOD_NS)
}
if {abs($acq_grade_period - 10.0) > 1e-6 && abs($acq_grade_period - 13.333) > 1e-6} {
    error "acq_decimator.sdc: no grade has an acquisition period of $acq_grade_period ns"
}

# Crossings and asynchronous inputs are bounded to the grade's period,
# rounded down to 0.1 ns.
set crossing_bound [expr {floor($acq_grade_period * 10.0) / 10.0}]

if {$mode eq "shift"} {
    set acq_period 40.0
    set apb_period 40.0
} else {
    set acq_period $acq_grade_period
    set apb_period 25.0
}

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name acq_clk -period $acq_period [get_ports acq_clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# Clock pins take a sharp edge, well inside the 1.0 ns limit on other nets
# (Acquisition decimator: specification, Clock slew).
set_max_transition 0.40 -clock_path [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# MODE SETTINGS
if {$mode eq "func"} {
    # Functional mode holds both test inputs low.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode uses the reset synchronizers.
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    # Scan shift selects the scan data input of every flop and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift bypasses the reset synchronizers.
    set_case_analysis 1 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports {drain_data[*] drain_tag[*] drain_valid}]
set_max_transition 1.0 [current_design]
# The SRAM view limits addr0, addr1 and wmask0 to 40 ps, and sign-off holds
# these pins to it. The timer takes set_max_transition on clocks, ports and
# the design only, so no tighter pin limit can be set here.

# SAMPLE INTERFACE
set acq_outside [at_mean_arrival acq_clk]
set_input_delay {*}$acq_outside -max 5.3 [get_ports {adc_data[*] adc_trig[*]}]
set_input_delay {*}$acq_outside -min 0.0 [get_ports {adc_data[*] adc_trig[*]}]

# DRAIN INTERFACE
set_output_delay {*}$acq_outside -max 6.7 [get_ports {drain_data[*] drain_tag[*] drain_valid}]
set_output_delay {*}$acq_outside -min 0.0 [get_ports {drain_data[*] drain_tag[*] drain_valid}]
set_input_delay {*}$acq_outside -max 6.7 [get_ports drain_ready]
set_input_delay {*}$acq_outside -min 0.0 [get_ports drain_ready]

# APB INTERFACE
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 11.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 11.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# SCAN CHAINS
# The tester drives and samples each chain on its own clock with a fifth of
# the period on either side.
set_input_delay {*}$acq_outside -max [expr {0.2 * $acq_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$acq_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$acq_outside -max [expr {0.2 * $acq_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$acq_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$apb_outside -max [expr {0.2 * $apb_period}] [get_ports {scan_in[3]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$apb_outside -max [expr {0.2 * $apb_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[3]}]

# ASYNCHRONOUS INPUTS
# Each reset is asserted asynchronously and released through a two-stage
# synchronizer, so only its delay to the synchronizers is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {acq_rst_n presetn}]
# The reset release is resynchronized, so the raw reset input has no hold relation.
set_false_path -hold -from [get_ports {acq_rst_n presetn}]

if {$mode eq "flow"} {
    # The tester drives scan_en on both shift clocks. The input delays make
    # its scan-enable pins timed endpoints, which a bound alone does not.
    set_input_delay {*}$acq_outside -max 0.0 [get_ports scan_en]
    set_input_delay {*}$apb_outside -max 0.0 -add_delay [get_ports scan_en]
    # The test inputs are static in functional use and settle before a
    # shift starts, so their delay is bounded but not tied to either clock.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
    # Static test inputs have no hold relation to either clock.
    set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

# CLOCK DOMAIN CROSSINGS
# acq_clk and pclk are asynchronous. Every crossing goes through a
# synchronizer or is held stable by a synchronized handshake, so its delay is
# bounded to one acquisition period of the grade.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks acq_clk] -to [get_clocks pclk]
# Asynchronous crossing from acq_clk: the synchronizer gives no hold relation.
set_false_path -hold -from [get_clocks acq_clk] -to [get_clocks pclk]
# Bounded like the crossing above, in the other direction.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks acq_clk]
# Asynchronous crossing from pclk: the synchronizer gives no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks acq_clk]
