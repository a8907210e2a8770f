DESIGN         := acq_decimator
BIN_FIFO_DEPTH ?= 15
THREADS        ?= 8
SWEEP_DEPTHS   := 8 12 15

PROJECT := $(CURDIR)
FLOW    := build/flow
KIT     := $(PROJECT)/build/kit
STAMPS  := $(FLOW)/stamps
DONE    := $(FLOW)/done

SRAM            := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEF        := $(KIT)/sram/lef/$(SRAM).lef
SRAM_LIB        := $(KIT)/sram/lib/$(SRAM)_TT_1p8V_25C.lib
RTL_FILES       := $(sort $(wildcard $(PROJECT)/rtl/*.sv))
SDC             := $(PROJECT)/constraints/$(DESIGN).sdc
SIGNOFF_SDC_DIR := /opt/signoff

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all kit synth synth-sweep floorplan place equiv early check-floorplan \
        timing congestion images selftest clean-flow FORCE

all: place check-floorplan

# KIT
$(STAMPS)/kit.sha: FORCE
	@python3 scripts/stamp.py $@ scripts/kit_setup.py scripts/check_withdrawn.py \
	  --var macro=$(SRAM) --var pdk=$(PDK_ROOT) --var flow=$(FLOW_HOME)

$(DONE)/kit: $(STAMPS)/kit.sha
	@rm -f $@
	python3 scripts/kit_setup.py --out $(KIT) --macro $(SRAM)
	python3 scripts/check_withdrawn.py $(KIT)
	@mkdir -p $(DONE) && cp $< $@

kit: $(DONE)/kit

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk $(STAMPS)/kit.sha

$(STAMPS)/synth_d%.sha: FORCE $(DONE)/kit
	@python3 scripts/stamp.py $@ $(SYNTH_INPUTS) --var depth=$*

$(STAMPS)/synth_h%.sha: FORCE $(DONE)/kit
	@python3 scripts/stamp.py $@ $(SYNTH_INPUTS) --var depth=$* --var hierarchy=1

$(DONE)/synth_d%: $(STAMPS)/synth_d%.sha
	@rm -f $@
	$(call run_synth,$(FLOW)/synth/d$*,$*,0)
	python3 scripts/check_withdrawn.py $(FLOW)/synth/d$*/$(DESIGN).v
	python3 scripts/cell_count.py --netlist $(FLOW)/synth/d$*/$(DESIGN).v \
	  --lib $(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib > $(FLOW)/synth/d$*/counts.txt
	@mkdir -p $(DONE) && cp $< $@

$(DONE)/synth_h%: $(STAMPS)/synth_h%.sha
	@rm -f $@
	$(call run_synth,$(FLOW)/synth/h$*,$*,1)
	python3 scripts/cell_count.py --netlist $(FLOW)/synth/h$*/$(DESIGN).v --by-unit \
	  --lib $(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib > $(FLOW)/synth/h$*/counts.txt
	@mkdir -p $(DONE) && cp $< $@

SYN_DIR     := $(FLOW)/synth/d$(BIN_FIFO_DEPTH)
SYN_NETLIST := $(PROJECT)/$(SYN_DIR)/$(DESIGN).v

synth: $(DONE)/synth_d$(BIN_FIFO_DEPTH)

synth-sweep: $(foreach depth,$(SWEEP_DEPTHS),$(DONE)/synth_d$(depth)) $(DONE)/synth_h12
	@for depth in $(SWEEP_DEPTHS); do echo "depth $$depth"; cat $(FLOW)/synth/d$$depth/counts.txt; done
	@cat $(FLOW)/synth/h12/counts.txt

# LAYOUT
# The stock flow's stages run through their do- targets, so that only the
# content stamps below decide what is redone.
ORFS_WORK := $(PROJECT)/$(FLOW)/orfs
RESULTS   := $(ORFS_WORK)/results/sky130hd/$(DESIGN)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
  KIT_DIR=$(KIT) SYNTH_NETLIST=$(SYN_NETLIST)
PNR_SCRIPT = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

FLOORPLAN_INPUTS = $(STAMPS)/synth_d$(BIN_FIFO_DEPTH).sha flow/config.mk flow/floorplan.mk \
  flow/floorplan_pre.tcl flow/floorplan_post.tcl flow/keepout.tcl flow/scan_swap.tcl flow/macro_place.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/sram_drivers.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.sha flow/place.mk flow/pins.tcl flow/scan_stitch.tcl \
  flow/detail_place_pre.tcl scripts/odb_to_def.tcl
PLACE_CHECK_INPUTS = $(STAMPS)/placement.sha $(SDC) flow/check_flow.tcl flow/report_timing.tcl \
  scripts/check_withdrawn.py

$(STAMPS)/floorplan.sha: FORCE $(DONE)/synth_d$(BIN_FIFO_DEPTH)
	@python3 scripts/stamp.py $@ $(FLOORPLAN_INPUTS)

$(DONE)/floorplan: $(STAMPS)/floorplan.sha
	@rm -f $@ $(DONE)/place
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	mkdir -p $(RESULTS)
	cp $(SYN_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB=$(RESULTS)/2_floorplan.odb DEF=$(RESULTS)/2_floorplan.def $(PNR_SCRIPT) scripts/odb_to_def.tcl
	@mkdir -p $(DONE) && cp $< $@

floorplan: $(DONE)/floorplan

$(STAMPS)/placement.sha: FORCE $(DONE)/floorplan
	@python3 scripts/stamp.py $@ $(PLACE_INPUTS)

$(DONE)/placement: $(STAMPS)/placement.sha
	@rm -f $@ $(DONE)/place
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	ODB=$(RESULTS)/3_place.odb DEF=$(RESULTS)/3_place.def VERILOG=$(RESULTS)/3_place.v \
	  $(PNR_SCRIPT) scripts/odb_to_def.tcl
	@mkdir -p $(DONE) && cp $< $@

# The placement target fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro, an unconnected supply pin, a withdrawn
# shape or a placed WNS beyond 5% of a period.
$(STAMPS)/place.sha: FORCE $(DONE)/placement
	@python3 scripts/stamp.py $@ $(PLACE_CHECK_INPUTS)

$(DONE)/place: $(STAMPS)/place.sha
	@rm -f $@
	$(ORFS) RUN_SCRIPT=$(PROJECT)/flow/check_flow.tcl run 2>&1 | tee $(FLOW)/check_flow.log
	grep -q "^check_flow: pass" $(FLOW)/check_flow.log
	python3 scripts/check_withdrawn.py $(RESULTS)/3_place.def $(RESULTS)/3_place.v $(KIT)/platform $(KIT)/sram/lef
	$(MAKE) --no-print-directory timing
	@mkdir -p $(DONE) && cp $< $@

place: $(DONE)/place

# Placed timing at the slow corner in both sign-off modes. The limit is 5% of
# the acquisition period.
WNS_LIMIT := -0.67
timing:
	@mkdir -p $(FLOW)/timing
	for mode in func shift; do \
	  $(ORFS) RUN_SCRIPT=$(PROJECT)/flow/report_timing.tcl TIMING_MODE=$$mode \
	    TIMING_REPORT=$(PROJECT)/$(FLOW)/timing/$$mode.rpt run > $(FLOW)/timing/$$mode.log 2>&1 \
	    || { tail -20 $(FLOW)/timing/$$mode.log; exit 1; }; \
	  grep -h "^wns\|^tns" $(FLOW)/timing/$$mode.rpt | sed "s/^/$$mode /"; \
	  awk -v limit=$(WNS_LIMIT) -v mode=$$mode '/^wns / { found = 1; if ($$2 < limit) { print mode ": WNS beyond " limit; exit 1 } } \
	    END { if (!found) { print mode ": no WNS in the report"; exit 1 } }' $(FLOW)/timing/$$mode.rpt || exit 1; \
	done

# A trial global route of the placed design, for its congestion.
congestion: $(DONE)/place
	@mkdir -p $(FLOW)/congestion
	$(ORFS) RUN_SCRIPT=$(PROJECT)/flow/congestion.tcl \
	  CONGESTION_REPORT=$(PROJECT)/$(FLOW)/congestion/congestion.rpt run > $(FLOW)/congestion/run.log 2>&1 \
	  || { tail -20 $(FLOW)/congestion/run.log; exit 1; }
	sed -n '/Final congestion report/,/Tightest area/p' $(FLOW)/congestion/run.log

# CHECKS
check-floorplan: $(DONE)/place
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def \
	  --floorplan-def $(RESULTS)/2_floorplan.def --config flow/config.mk \
	  --lef $(KIT)/platform/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF)

# Each check of the project's own is seen to fail on a bad input.
selftest: $(DONE)/place
	python3 scripts/selftest.py --def $(RESULTS)/3_place.def --floorplan-def $(RESULTS)/2_floorplan.def \
	  --work $(FLOW)/selftest --config flow/config.mk \
	  --lef $(KIT)/platform/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF)
	sed '$$a set_false_path -hold -from [get_ports no_such_port]' $(SDC) > $(FLOW)/selftest/unmatched.sdc
	! $(ORFS) RUN_SCRIPT=$(PROJECT)/flow/check_flow.tcl SDC_FILE=$(PROJECT)/$(FLOW)/selftest/unmatched.sdc \
	  run > $(FLOW)/selftest/check_flow.log 2>&1
	grep "constraint matches nothing: get_ports no_such_port" $(FLOW)/selftest/check_flow.log
	@echo "selftest: check_flow fails on a constraint that matches nothing"
	ODB=$(RESULTS)/3_place.odb BAD_ODB=$(RESULTS)/selftest_broken.odb $(PNR_SCRIPT) scripts/break_layout.tcl
	! $(ORFS) RUN_SCRIPT=$(PROJECT)/flow/check_flow.tcl CHECK_ODB=selftest_broken.odb \
	  run > $(FLOW)/selftest/broken.log 2>&1
	grep "check_flow: FAIL macros .* overlap" $(FLOW)/selftest/broken.log
	grep "check_flow: FAIL 1 supply pins unconnected" $(FLOW)/selftest/broken.log
	@echo "selftest: check_flow fails on overlapping macros and an open supply pin"

EQUIV_WALL ?= 1800
equiv: $(DONE)/place
	$(call run_equiv,$(realpath $(FLOW))/equivalence,$(RESULTS)/3_place.v,$(SYN_DIR),$(BIN_FIFO_DEPTH))

SIGNOFF_CONFIG ?= $(firstword $(wildcard signoff/$(DESIGN).toml) $(FLOW)/signoff_draft.toml)
early: $(DONE)/place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(RESULTS)/3_place.def --out $(FLOW)/early

images: $(DONE)/place
	@mkdir -p $(FLOW)/images
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/3_place.def IMAGE=$(PROJECT)/$(FLOW)/images/place.png \
	  LEFS="$(KIT)/platform/sky130hd/lef/sky130_fd_sc_hd.tlef $(KIT)/platform/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)" \
	  openroad -no_init -no_splash -exit scripts/save_image.tcl

# LATER STAGES
# cts, route, gds and signoff follow the placement stamp in the same way.

clean-flow:
	rm -rf $(FLOW)/orfs $(STAMPS) $(DONE)
