# TOOL COMMANDS
SYNTH_EXE   ?= gatesyn
PNR_EXE     ?= $(shell command -v laypnr)
SIM_EXE     ?= poppy
EQUIV_EXE   ?= eqcheck
OPENROAD_EXE = $(PNR_EXE)

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
# run_synth OUT_DIR DEPTH HIERARCHY
define run_synth
	mkdir -p $(1)
	SYNTH_OUT=$(1) BIN_FIFO_DEPTH=$(2) SYNTH_HIERARCHY=$(3) \
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL_FILES)" SYNTH_THREADS=$(THREADS) \
	SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_CELL_LIB=$(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	SYNTH_MACRO_LIB=$(SRAM_LIB) \
	SYNTH_TECH_LEF=$(KIT)/platform/sky130hd/lef/sky130_fd_sc_hd.tlef \
	SYNTH_CELL_LEF=$(KIT)/platform/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	SYNTH_MACRO_LEF=$(SRAM_LEF) \
	SYNTH_DONT_USE="sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*" \
	$(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-041\|FLOW-042\|PROOF-001" $(1)/synth.log || true
endef

# EQUIVALENCE
# run_equiv WORK_DIR NETLIST SYNTH_DIR DEPTH, the synthesis folder holding the
# stages of the same run
# The checker refuses links and inputs in its own folder, so the inputs go
# one folder below a real working folder.
define run_equiv
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top $(DESIGN) -G BIN_FIFO_DEPTH=$(4) \
	  --lib $(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --lib $(SRAM_LIB) \
	  --remove-port scan_out --findings $(1)/in/findings.txt \
	  -o $(1)/in/reference.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	python3 scripts/remove_port.py --port scan_out $(2) $(1)/in/netlist.v
	sed -e 's|@WALL@|$(EQUIV_WALL)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@STAGES@|$(realpath $(3))/stages|' -e 's|@CELL_LIB@|$(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib|' \
	  -e 's|@MACRO_LIB@|$(SRAM_LIB)|' -e 's|@TOP@|$(DESIGN)|' \
	  $(TOOLS_DIR)/eqcheck_job.yaml > $(1)/job.yaml
	cd $(1) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

# SIMULATION
# run_sim LOG TOP FILES OPTIONS: compiles and runs at once, in four states,
# and exits 1 on $error or a failed assertion.
SIM_NETLIST_OPTIONS = -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify
define run_sim
$(SIM_EXE) sim --top $(2) --seed 1 $(4) $(3) > $(1) 2>&1
endef

# build_bench2 OUT_DIR FILES OPTIONS: the testbench in two states through the
# simulator's Verilator-compatible front end, as sign-off runs it, so that
# the clock starts at 0 and the bench's random stream is sign-off's.
# run_bench2 OUT_DIR LOG PLUSARGS runs it.
define build_bench2
$(SIM_EXE) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module acq_decimator_tb --Mdir $(1)/obj -o bench -j $(THREADS) $(3) $(2) > $(1)/build.log 2>&1
endef

define run_bench2
prlimit --core=0 $(1)/obj/bench +verilator+seed+1 $(3) > $(1)/$(2) 2>&1
endef

# CLOCK TREE
# The tree builder's settings below each branch driver: the slew aim at ss
# at register pins, the largest leaf cluster and the skew bound in a branch
# (Acquisition decimator: specification, Clock structure).
export CLOCK_TREE_ARGS = -max_slew 0.18 -sink_clustering_size 30 -max_skew 0.15

# HOLD REPAIR
# Hold repair pads only ends below the stage's margin (-hold_missed_only).
# Without it, the repair also pads ends that meet the margin narrowly: 624
# pins in release 1.3's ECO round.
export HOLD_REPAIR_ARGS = -hold_missed_only

# VERSIONS
# The tools that build the base layers, by role, for the base-layer digest.
tool-roles:
	@echo "synthesis $$($(SYNTH_EXE) --version | sed 's/^gatesyn //')"
	@echo "layout $$($(PNR_EXE) -version | sed 's/ laypnr / /')"

tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) -version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version

.PHONY: tool-versions tool-roles
