DESIGN         := acq_decimator
BIN_FIFO_DEPTH ?= 15
THREADS        ?= 8
SWEEP_DEPTHS   := 8 12 15

# LAYOUT
# Each layout of the design has its own outline file and build folder:
# acq_decimator (release 3.0, both grades) in build/flow and the compact
# derivative in build/flow-compact. Hand-off views carry the layout's name,
# and the cell inside stays acq_decimator.
export LAYOUT ?= $(DESIGN)
LAYOUT_FILE   := flow/layouts/$(LAYOUT).mk
ifeq ($(wildcard $(LAYOUT_FILE)),)
$(error No layout file $(LAYOUT_FILE))
endif

PROJECT := $(CURDIR)
FLOW    := build/flow$(patsubst $(DESIGN)%,%,$(LAYOUT))

# GRADES OF THE LAYOUT
# Configuration and acquisition period of each grade signed off on the
# layout, with the design file of its bench. The own checks' faults run at
# the layout's fastest grade (FAULT_*).
ifeq ($(LAYOUT),$(DESIGN))
VIEW_GRADES       := $(DESIGN):13.333 $(DESIGN)-100:10.0
SATURATION_GRADES := design.json:13.333 designs/$(DESIGN)-100.json:10
SRAM_GATE_GRADES  := 75:13.333:design.json 100:10:designs/$(DESIGN)-100.json
FAULT_GRADE       := 100
FAULT_PERIOD      := 10
FAULT_DESIGN      := designs/$(DESIGN)-100.json
else
VIEW_GRADES       := $(LAYOUT):13.333
SATURATION_GRADES := design.json:13.333
SRAM_GATE_GRADES  := 75:13.333:design.json
FAULT_GRADE       := 75
FAULT_PERIOD      := 13.333
FAULT_DESIGN      := design.json
endif
KIT     := $(PROJECT)/build/kit
STAMPS  := $(FLOW)/stamps
DONE    := $(FLOW)/done

SRAM            := sky130_sram_1kbyte_1rw1r_32x256_8
layout_setting   = $(shell awk -v name=$(1) '$$1 == "export" && $$2 == name { sub(/^[^=]*= */, ""); print }' $(LAYOUT_FILE))
KEEPOUT_SIZE    := $(call layout_setting,KEEPOUT_SIZE)
CLOCK_COLUMNS   := $(call layout_setting,CLOCK_COLUMNS)
CLOCK_ROUTE_OFFSETS := $(call layout_setting,CLOCK_ROUTE_OFFSETS)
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
        timing congestion images selftest clean-flow FORCE cts global-route route eco gds \
        scan-shift xcheck unit-tests port-report clock-report clock-report-cts clock-report-grt clock-calibration read-path-report check-final signoff ci model-check layout-image clock-image \
        check-models check-models-selftest check-netlists-selftest views-refresh \
        build-versions base-digest check-base check-revision spare-report spare-list check-saturation hold-report \
        sram-count sram-expect check-sram-control check-sram-clocks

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
  KIT_DIR=$(KIT) SYNTH_NETLIST=$(SYN_NETLIST) HOLD_LEDGER_DIR=$(PROJECT)/$(FLOW)/hold
PNR_SCRIPT = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# Every stage reads the whole configuration, and the floorplan's repair takes
# its setup margin from the tree stage's settings, so every settings file is
# an input from the floorplan on.
FLOORPLAN_INPUTS = $(STAMPS)/synth_d$(BIN_FIFO_DEPTH).sha flow/config.mk $(LAYOUT_FILE) flow/floorplan.mk flow/place.mk flow/cts.mk flow/route.mk \
  flow/floorplan_pre.tcl flow/floorplan_post.tcl flow/keepout.tcl flow/scan_swap.tcl flow/macro_place.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/sram_drivers.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.sha flow/place.mk flow/pins.tcl flow/scan_stitch.tcl flow/spares.tcl \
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

# Placed timing at the slow corner in both sign-off modes, at the faster
# grade's period. The limit is 5% of that period.
WNS_LIMIT := -0.5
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

# The layout's own configuration by default (the 75 MHz grade of release
# 3.0); SIGNOFF_CONFIG=signoff/$(DESIGN)-100.toml for the 100 MHz grade.
SIGNOFF_CONFIG ?= signoff/$(LAYOUT).toml
early: $(DONE)/place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(RESULTS)/3_place.def \
	  --out $(FLOW)/early/$(basename $(notdir $(SIGNOFF_CONFIG)))

IMAGE_LEFS = $(KIT)/platform/sky130hd/lef/sky130_fd_sc_hd.tlef $(KIT)/platform/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
images: $(DONE)/place
	@mkdir -p $(FLOW)/images
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/3_place.def IMAGE=$(PROJECT)/$(FLOW)/images/place.png \
	  LEFS="$(IMAGE_LEFS)" openroad -no_init -no_splash -exit scripts/save_image.tcl

# The routed layout at a width that keeps the picture under 300 KB.
layout-image: $(DONE)/gds
	@mkdir -p $(FLOW)/images
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL)/$(LAYOUT).def IMAGE=$(PROJECT)/$(FLOW)/images/layout.png IMAGE_WIDTH=640 \
	  LEFS="$(IMAGE_LEFS)" openroad -no_init -no_splash -exit scripts/save_image.tcl > $(FLOW)/images/layout.log 2>&1
	ls -l $(FLOW)/images/layout.png

# The clock nets alone over the macro outlines.
clock-image: $(DONE)/gds
	@mkdir -p $(FLOW)/images
	python3 scripts/clock_def.py $(FINAL)/$(LAYOUT).def $(FLOW)/images/clock.def
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW)/images/clock.def IMAGE=$(PROJECT)/$(FLOW)/images/clock.png IMAGE_WIDTH=640 \
	  LEFS="$(IMAGE_LEFS)" openroad -no_init -no_splash -exit scripts/clock_image.tcl > $(FLOW)/images/clock.log 2>&1
	ls -l $(FLOW)/images/clock.png

# CLOCK TREE
CTS_INPUTS = $(STAMPS)/place.sha $(SDC) flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clock_tree.tcl \
  flow/clock_balance.tcl flow/clock_pins.tcl flow/global_route_pre.tcl tools/tools.mk scripts/hold_ledger.tcl

$(STAMPS)/cts.sha: FORCE $(DONE)/place
	@python3 scripts/stamp.py $@ $(CTS_INPUTS)

$(DONE)/cts: $(STAMPS)/cts.sha
	@rm -f $@
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-cts
	@mkdir -p $(DONE) && cp $< $@

cts: $(DONE)/cts

# ROUTING
# Global routing is judged on its own before detailed routing starts: no
# gcell edge short of tracks, and setup within the limit below on
# global-route parasitics.
GRT_WNS_LIMIT := -0.2
GRT_INPUTS = $(STAMPS)/cts.sha flow/route.mk flow/global_route_pre.tcl flow/global_route_post.tcl \
  tools/judge_global_route.tcl scripts/hold_ledger.tcl
ROUTE_INPUTS = $(STAMPS)/global_route.sha flow/route.mk scripts/odb_to_def.tcl

$(STAMPS)/global_route.sha: FORCE $(DONE)/cts
	@python3 scripts/stamp.py $@ $(GRT_INPUTS) --var wns_limit=$(GRT_WNS_LIMIT)

$(DONE)/global_route: $(STAMPS)/global_route.sha
	@rm -f $@
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-5_1_grt
	$(ORFS) RUN_SCRIPT=$(PROJECT)/tools/judge_global_route.tcl RUN_LOG_NAME_STEM=5_1_grt_judge \
	  WNS_LIMIT=$(GRT_WNS_LIMIT) run > $(FLOW)/global_route_judge.log 2>&1 \
	  || { tail -20 $(FLOW)/global_route_judge.log; exit 1; }
	grep "^global_route:" $(FLOW)/global_route_judge.log
	@mkdir -p $(DONE) && cp $< $@

$(STAMPS)/route.sha: FORCE $(DONE)/global_route
	@python3 scripts/stamp.py $@ $(ROUTE_INPUTS)

$(DONE)/route: $(STAMPS)/route.sha
	@rm -f $@
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB=$(RESULTS)/5_route.odb DEF=$(RESULTS)/5_route.def $(PNR_SCRIPT) scripts/odb_to_def.tcl
	@mkdir -p $(DONE) && cp $< $@

global-route: $(DONE)/global_route
route: $(DONE)/route

# ECO
# The last repairs on extracted wires, written as the database that the
# final report and the GDS read. With nothing to repair it passes the routed
# database on unchanged.
ECO_INPUTS = $(STAMPS)/route.sha flow/eco.tcl scripts/odb_to_def.tcl scripts/hold_ledger.tcl

$(STAMPS)/eco.sha: FORCE $(DONE)/route
	@python3 scripts/stamp.py $@ $(ECO_INPUTS)

$(DONE)/eco: $(STAMPS)/eco.sha
	@rm -f $@
	rm -f $(RESULTS)/6_*
	$(ORFS) RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run > $(FLOW)/eco.log 2>&1 \
	  || { tail -20 $(FLOW)/eco.log; exit 1; }
	grep "^eco:" $(FLOW)/eco.log
	$(ORFS) do-6_final.sdc do-6_report
	@mkdir -p $(DONE) && cp $< $@

eco: $(DONE)/eco

# BUILD VERSIONS
TECH_LEF     := $(KIT)/platform/sky130hd/lef/sky130_fd_sc_hd.tlef
KIT_VIEWS     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(foreach corner,$(VIEW_CORNERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(1)/sram/lef/$(SRAM).lef $(1)/sram/lib/$(SRAM)_TT_1p8V_25C.lib $(1)/sram/gds/$(SRAM).gds

# write_versions OUT KIT: the tools that built a layout, by role, and the
# hashes of the flow scripts and kit views that it read
define write_versions
	mkdir -p $(dir $(1))
	$(MAKE) -s --no-print-directory tool-roles > $(1)
	echo "flow scripts sha256 $$(cat $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts/variables.yaml $(FLOW_HOME)/scripts/*.tcl \
	  $(2)/platform/sky130hd/*.mk $(2)/platform/sky130hd/*.tcl | sha256sum | cut -c1-16)" >> $(1)
	echo "kit views sha256 $$(cat $(call KIT_VIEWS,$(2)) | sha256sum | cut -c1-16)" >> $(1)
endef

# GDS AND HAND-OFF VIEWS
# The block is extracted once for each corner with that corner's RC rules,
# and each corner's timing model is written from its own SPEF. OpenROAD
# extracts, from the final DEF, because the router's own extraction of the
# same layout with the same rules read 2.5 to 6.5% more capacitance than the
# sign-off extraction and moved port timing by up to 118 ps. The committed
# abstract and models in views/ must equal the built ones, so the generator
# line is written here and no date or path goes into them. Both netlists are
# written from the final database, because the flow's 6_final.v leaves out
# the antenna diodes that the SPEFs name.
FINAL        := $(FLOW)/final
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_RC      := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
VIEW_MODES   := func shift
# The SDC of each mode is written for each grade of the layout
# (configuration name and acquisition period). The timing models do not
# depend on the period, so one set serves both grades.
RC_RULES     := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
CELL_SPICE   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice $(KIT)/sram/spice/$(SRAM).spice
VIA_LEF      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
EXTRACT_SCRIPT = openroad -no_init -no_splash -threads $(THREADS) -exit
GDS_INPUTS = $(STAMPS)/eco.sha scripts/gds_pins.py flow/write_views.tcl scripts/lef_keepout.py scripts/check_withdrawn.py

$(STAMPS)/gds.sha: FORCE $(DONE)/eco
	@python3 scripts/stamp.py $@ $(GDS_INPUTS) --var rc="$(VIEW_RC)" --var modes="$(VIEW_MODES)" \
	  --var grades="$(VIEW_GRADES)"

$(DONE)/gds: $(STAMPS)/gds.sha
	@rm -f $@
	rm -rf $(FINAL) && mkdir -p $(FINAL)
	$(ORFS) do-gds
	python3 scripts/gds_pins.py --top $(DESIGN) $(RESULTS)/6_final.gds $(FINAL)/$(LAYOUT).gds
	cp $(RESULTS)/6_final.def $(FINAL)/$(LAYOUT).def
	VIEW=netlist VIEW_LIBS= ODB=$(RESULTS)/6_final.odb CELL_SPICE="$(CELL_SPICE)" \
	  OUT=$(FINAL)/$(LAYOUT).v LVS_OUT=$(FINAL)/$(LAYOUT)_lvs.v $(PNR_SCRIPT) flow/write_views.tcl > $(FLOW)/views_netlist.log 2>&1 \
	  || { tail -20 $(FLOW)/views_netlist.log; exit 1; }
	sed -i -e '1i // Generated by make gds (flow/write_views.tcl) from the routed block; do not edit' \
	  -e '1{/^\/\//d}' $(FINAL)/$(LAYOUT).v $(FINAL)/$(LAYOUT)_lvs.v
	VIEW=lef ODB=$(RESULTS)/6_final.odb VIEW_LIBS=$(KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  OUT=$(FINAL)/$(LAYOUT).lef $(PNR_SCRIPT) flow/write_views.tcl > $(FLOW)/views_lef.log 2>&1
	python3 scripts/lef_keepout.py $(FINAL)/$(LAYOUT).lef --size $(KEEPOUT_SIZE)
	sed -i -e '1i # Generated by make gds (flow/write_views.tcl, scripts/lef_keepout.py) from the routed block; do not edit' \
	  -e '1{/^#/d}' $(FINAL)/$(LAYOUT).lef
	for pair in $(VIEW_RC); do \
	  corner=$${pair%:*}; \
	  VIEW=spef VIEW_LIBS= DEF=$(RESULTS)/6_final.def VIEW_LEFS="$(IMAGE_LEFS)" \
	    RC_RULES=$(RC_RULES).$${pair#*:}.calibre VIA_LEF=$(VIA_LEF) OUT=$(FINAL)/$(LAYOUT)_$$corner.spef \
	    $(EXTRACT_SCRIPT) flow/write_views.tcl > $(FLOW)/views_spef_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW)/views_spef_$$corner.log; exit 1; }; \
	done
	sed '/set_driving_cell/d' $(SDC) > $(FLOW)/views.sdc
	for corner in $(VIEW_CORNERS); do \
	  VIEW=lib VIEW_MODE=func VIEW_NAME=$(LAYOUT)_$$corner ODB=$(RESULTS)/6_final.odb SPEF=$(FINAL)/$(LAYOUT)_$$corner.spef \
	    VIEW_LIBS="$(KIT)/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" VIEW_SDC=$(FLOW)/views.sdc \
	    DESIGN_NAME=$(DESIGN) OUT=$(FINAL)/$(LAYOUT)_$$corner.lib \
	    $(PNR_SCRIPT) flow/write_views.tcl > $(FLOW)/views_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW)/views_$$corner.log; exit 1; }; \
	  sed -i -e '1i /* Generated by make gds (flow/write_views.tcl) from the routed block and its '$$corner' SPEF; do not edit */' \
	    -e '1{/^\/\*.*\*\/$$/d}' $(FINAL)/$(LAYOUT)_$$corner.lib; \
	done
	for grade in $(VIEW_GRADES); do for mode in $(VIEW_MODES); do \
	  name=$${grade%:*}; \
	  ACQ_PERIOD_NS=$${grade#*:} VIEW=sdc VIEW_MODE=$$mode ODB=$(RESULTS)/6_final.odb \
	    SPEF=$(FINAL)/$(LAYOUT)_tt_025C_1v80.spef VIEW_SDC=$(SDC) \
	    VIEW_LIBS="$(KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIB)" \
	    OUT=$(FINAL)/$${name}_$$mode.sdc $(PNR_SCRIPT) flow/write_views.tcl > $(FLOW)/views_sdc_$${name}_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW)/views_sdc_$${name}_$$mode.log; exit 1; }; \
	done; done
	python3 scripts/check_withdrawn.py $(FINAL)
	@mkdir -p $(DONE) && cp $< $@

gds: $(DONE)/gds

# The committed abstract and models, taken from the last build.
views-refresh: $(DONE)/gds
	mkdir -p views
	cp $(FINAL)/$(LAYOUT).lef $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(LAYOUT)_$(corner).lib) views/

# CHECKS OF THE FINAL LAYOUT
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL  := $(KIT)/sram/verilog/$(SRAM).v
SCAN_DIR    := $(FLOW)/scan
SCAN_FILES   = tests/scan/scan_shift_tb.sv $(CELL_MODELS) $(SRAM_MODEL)

# Every chain of the final netlist shifts a random pattern, which must come
# out after exactly the chain's length. A copy with chain 1 cut in the middle
# must then fail on chain 1 alone.
scan-shift: $(DONE)/gds
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	python3 tests/scan/scan_chains.py $(FINAL)/$(LAYOUT).v > $(SCAN_DIR)/chains.txt
	$(call run_sim,$(SCAN_DIR)/shift.log,scan_shift_tb,$(SCAN_FILES) $(FINAL)/$(LAYOUT).v,$(SIM_NETLIST_OPTIONS) $$(cat $(SCAN_DIR)/chains.txt)) \
	  || { grep "SCAN\|rror" $(SCAN_DIR)/shift.log | head -20; exit 1; }
	grep "^SCAN" $(SCAN_DIR)/shift.log
	grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log
	python3 tests/scan/scan_chains.py $(FINAL)/$(LAYOUT).v --cut 1 --copy $(SCAN_DIR)/cut.v > /dev/null
	! $(call run_sim,$(SCAN_DIR)/cut.log,scan_shift_tb,$(SCAN_FILES) $(SCAN_DIR)/cut.v,$(SIM_NETLIST_OPTIONS) $$(cat $(SCAN_DIR)/chains.txt))
	grep -q "^SCAN chain 1: .* [1-9][0-9]* errors" $(SCAN_DIR)/cut.log
	! grep -q "^SCAN chain [023]: .* [1-9][0-9]* errors" $(SCAN_DIR)/cut.log
	@echo "scan-shift: every chain passes, and the cut chain fails"

# Four-state simulation of the RTL from reset.
XCHECK_TB  := tb/xcheck_tb.sv
XCHECK_TOP ?= xcheck_tb
xcheck: $(DONE)/kit
	@test -f $(XCHECK_TB) || { echo "xcheck: $(XCHECK_TB) is missing"; exit 1; }
	mkdir -p $(FLOW)/xcheck
	$(call run_sim,$(FLOW)/xcheck/xcheck.log,$(XCHECK_TOP),$(RTL_FILES) $(XCHECK_TB) $(CELL_MODELS) $(SRAM_MODEL),-I tb $(SIM_NETLIST_OPTIONS)) \
	  || { tail -20 $(FLOW)/xcheck/xcheck.log; exit 1; }
	tail -5 $(FLOW)/xcheck/xcheck.log

# Unit tests of the scaler (exact rounding, every carry between its parts,
# latency) and the reducer (min, max and the 29-bit sum over bins up to 2^20
# vectors). A copy of each with one carry cut must fail.
UNIT_DIR := $(FLOW)/units

# unit_test NAME RTL_FILE
define unit_test
	$(call run_sim,$(UNIT_DIR)/$(1).log,$(1)_tb,tests/units/$(1)_tb.sv $(2),) \
	  || { tail -5 $(UNIT_DIR)/$(1).log; exit 1; }
	grep "^UNIT PASS" $(UNIT_DIR)/$(1).log
endef

unit-tests:
	rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)
	$(call unit_test,mean_scaler,rtl/mean_scaler.sv)
	$(call unit_test,channel_reducer,rtl/channel_reducer.sv)
	sed 's/assign carry_in\[part\] = /assign carry_in[part] = (part == 7) ? 1'"'"'b0 : /' rtl/mean_scaler.sv \
	  > $(UNIT_DIR)/mean_scaler_cut.sv
	! $(call run_sim,$(UNIT_DIR)/mean_scaler_cut.log,mean_scaler_tb,tests/units/mean_scaler_tb.sv $(UNIT_DIR)/mean_scaler_cut.sv,)
	grep -q "^UNIT FAIL" $(UNIT_DIR)/mean_scaler_cut.log
	sed 's/assign low_sum = low_lower\[5\] ? {low_upper_carry, low_lower\[4:0\]} : /assign low_sum = /' \
	  rtl/channel_reducer.sv > $(UNIT_DIR)/channel_reducer_cut.sv
	! $(call run_sim,$(UNIT_DIR)/channel_reducer_cut.log,channel_reducer_tb,tests/units/channel_reducer_tb.sv $(UNIT_DIR)/channel_reducer_cut.sv,)
	grep -q "^UNIT FAIL" $(UNIT_DIR)/channel_reducer_cut.log
	@echo "unit-tests: both units pass, and a copy of each with a carry cut fails"

# Utilization, clock latency, skew, tree size and tree slew in each mode and
# corner, and each SRAM clock pin against the registers that feed and capture
# its macro. The tree is judged after it is built (placement estimate), after
# global routing (route estimate) and on the final layout (each corner's
# hand-off SPEF). Every tree pin's slew must lie within the constraints'
# clock-path limit, and every clock gate's enable must meet its setup and hold
# check. A copy of the constraints with the acquisition clock's root cell
# disabled leaves a tree pin without a slew and must fail, and so must the
# layout judged against a limit of 0.10 ns.
BALANCE_LIMIT := 0.15
CLOCK_RC      := $(KIT)/platform/sky130hd/setRC.tcl
# The constraints' clock-path slew limit
CLOCK_SLEW_LIMIT = $(shell awk '/^set_max_transition .*-clock_path/ { print $$2 }' $(SDC))
# The final layout's mean acq_clk insertion at ss is held to 2.2 ns
# (specification, Budget). A layout whose mean is listed as open below
# (CLOCK_MEAN_OPEN.LAYOUT, the figure and its reason) is reported open, and
# the entry must go once the mean meets the bar. The self-test judges the layout
# against a bar of 1.0 ns, and against a bar of 9.0 ns with an open entry,
# and both must fail.
CLOCK_MEAN_BAR := 2.2
CLOCK_MEAN_OPEN.acq_decimator :=
CLOCK_MEAN_OPEN.acq_decimator-compact := 2.226 ns in release 5.1 (flow-51b25); its gates branch at its fastest sets the balance target
CLOCK_MEAN_OPEN = $(CLOCK_MEAN_OPEN.$(LAYOUT))

# clock_report_run ODB PARASITICS MODE CORNER SPEF SDC [SLEW_LIMIT] [MEAN_BAR] [MEAN_PENDING]
clock_report_run = ODB=$(1) REPORT_DEF=$(FINAL)/$(LAYOUT).def REPORT_LEFS="$(IMAGE_LEFS)" SPEF=$(5) \
  REPORT_PARASITICS=$(2) REPORT_RC=$(CLOCK_RC) REPORT_MODE=$(3) REPORT_CORNER=$(4) \
  REPORT_SDC=$(6) REPORT_LIBS="$(KIT)/lib/sky130_fd_sc_hd__$(4).lib $(SRAM_LIB)" \
  BALANCE_LIMIT=$(BALANCE_LIMIT) CLOCK_COLUMNS="$(CLOCK_COLUMNS)" CLOCK_ROUTE_OFFSETS="$(CLOCK_ROUTE_OFFSETS)" CLOCK_SLEW_LIMIT=$(or $(7),$(CLOCK_SLEW_LIMIT)) \
  CLOCK_MEAN_BAR=$(8) CLOCK_MEAN_OPEN="$(9)" $(PNR_SCRIPT) scripts/clock_report.tcl

# clock_report STAGE ODB PARASITICS
define clock_report
	rm -f $(FLOW)/clock_report_$(1).txt
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  log=$(FLOW)/clock_report_$(1)_$${mode}_$$corner.log; \
	  if [ "$(3)" = spef ]; then spef=$(FINAL)/$(LAYOUT)_$$corner.spef; else spef=; fi; \
	  $(call clock_report_run,$(2),$(3),$$mode,$$corner,$$spef,$(SDC),,$(if $(filter spef,$(3)),$(CLOCK_MEAN_BAR)),$(CLOCK_MEAN_OPEN)) > $$log 2>&1; status=$$?; \
	  grep "^clock_report" $$log >> $(FLOW)/clock_report_$(1).txt; \
	  if [ $$status -ne 0 ] || ! grep -q "^clock_report $$mode $$corner done" $$log; then \
	    grep "FAIL\|rror" $$log | head; exit 1; fi; \
	done; done
	grep "utilization\|registers\|buffers\|slew\|mean insertion" $(FLOW)/clock_report_$(1).txt | grep -v "column"
	sed '$$a set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets acq_clk] -filter "direction == input"]]' \
	  $(SDC) > $(FLOW)/clock_report_$(1)_broken.sdc
	! $(call clock_report_run,$(2),$(3),func,ss_100C_1v60,$(if $(filter spef,$(3)),$(FINAL)/$(LAYOUT)_ss_100C_1v60.spef),$(FLOW)/clock_report_$(1)_broken.sdc) \
	  > $(FLOW)/clock_report_$(1)_broken.log 2>&1
	grep "^clock_report func ss_100C_1v60 FAIL acq_clk slew not read at " $(FLOW)/clock_report_$(1)_broken.log
	! $(call clock_report_run,$(2),$(3),func,ss_100C_1v60,$(if $(filter spef,$(3)),$(FINAL)/$(LAYOUT)_ss_100C_1v60.spef),$(SDC),0.10,1.0) \
	  > $(FLOW)/clock_report_$(1)_tight.log 2>&1
	grep "^clock_report func ss_100C_1v60 FAIL acq_clk slew over the limit at " $(FLOW)/clock_report_$(1)_tight.log
	grep "^clock_report func ss_100C_1v60 FAIL acq_clk mean insertion .* over the bar of 1.000 ns" $(FLOW)/clock_report_$(1)_tight.log
	! $(call clock_report_run,$(2),$(3),func,ss_100C_1v60,$(if $(filter spef,$(3)),$(FINAL)/$(LAYOUT)_ss_100C_1v60.spef),$(SDC),,9.0,self-test entry) \
	  > $(FLOW)/clock_report_$(1)_stale.log 2>&1
	grep "^clock_report func ss_100C_1v60 FAIL acq_clk mean insertion .* meets the bar of 9.000 ns, yet it is listed as open" \
	  $(FLOW)/clock_report_$(1)_stale.log
endef

clock-report: $(DONE)/gds
	$(call clock_report,final,,spef)

clock-report-cts: $(DONE)/cts
	$(call clock_report,cts,$(RESULTS)/4_1_cts.odb,placement)

clock-report-grt: $(DONE)/global_route
	$(call clock_report,grt,$(RESULTS)/5_1_grt.odb,global_routing)

# Route offsets of the clock balance on the routed build: each branch's mean
# register arrival and each SRAM clock pin's offset from its registers, on
# the hand-off extraction less the placement estimate of the final database,
# in the balance's measure (scripts/clock_calibration.tcl). A layout file's
# CLOCK_ROUTE_OFFSETS are taken from two builds' reports. A database without
# branch drivers must fail.
CALIBRATION_RUN = CAL_SDC=$(SDC) CAL_RC=$(CLOCK_RC) \
  CAL_SPEF_SLOW=$(FINAL)/$(LAYOUT)_ss_100C_1v60.spef CAL_SPEF_FAST=$(FINAL)/$(LAYOUT)_ff_n40C_1v95.spef \
  CAL_SLOW_LIBS="$(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT)/sram/lib/$(SRAM)_TT_1p8V_25C_repair.lib" \
  CAL_FAST_LIBS="$(KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(KIT)/sram/lib/$(SRAM)_TT_1p8V_25C_repair.lib" \
  $(PNR_SCRIPT) scripts/clock_calibration.tcl

clock-calibration: $(DONE)/gds
	CAL_ODB=$(RESULTS)/6_final.odb $(CALIBRATION_RUN) > $(FLOW)/clock_calibration.log 2>&1 || { grep "FAIL\|rror" $(FLOW)/clock_calibration.log | head; exit 1; }
	grep -q "^clock_calibration done" $(FLOW)/clock_calibration.log
	grep "^clock_calibration" $(FLOW)/clock_calibration.log | grep -v done > $(FLOW)/clock_calibration.txt
	grep "offset" $(FLOW)/clock_calibration.txt
	! CAL_ODB=$(RESULTS)/2_floorplan.odb $(CALIBRATION_RUN) > $(FLOW)/clock_calibration_broken.log 2>&1
	grep "^clock_calibration FAIL no branch driver" $(FLOW)/clock_calibration_broken.log

# Worst setup and hold slack of each port group in func, for each grade and
# corner, on the final netlist with the corner's SPEF.
port-report: $(DONE)/gds
	rm -f $(FLOW)/port_report.txt
	for grade in $(VIEW_GRADES); do for corner in $(VIEW_CORNERS); do \
	  log=$(FLOW)/port_report_$${grade%:*}_$$corner.log; \
	  ACQ_PERIOD_NS=$${grade#*:} REPORT_GRADE=$${grade%:*} REPORT_CORNER=$$corner REPORT_DESIGN=$(DESIGN) \
	    REPORT_NETLIST=$(FINAL)/$(LAYOUT).v REPORT_SPEF=$(FINAL)/$(LAYOUT)_$$corner.spef REPORT_SDC=$(SDC) \
	    REPORT_LIBS="$(KIT)/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
	    $(PNR_SCRIPT) scripts/port_report.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  grep -q "^port_report .* done" $$log || { tail -5 $$log; exit 1; }; \
	  grep "^port_report" $$log | grep -v done >> $(FLOW)/port_report.txt; \
	done; done
	cat $(FLOW)/port_report.txt

# The half-cycle read from each macro's dout1 pins to the capture registers
# at ss, for each grade: worst slack per bank, the distance and routed length
# of that path, and the longest pin-to-register distance. A copy of the
# constraints that removes the clocks must fail.
read_path_run = ACQ_PERIOD_NS=$(2) REPORT_GRADE=$(1) REPORT_CORNER=ss_100C_1v60 REPORT_SDC=$(3) \
  REPORT_DEF=$(FINAL)/$(LAYOUT).def REPORT_LEFS="$(IMAGE_LEFS)" REPORT_SPEF=$(FINAL)/$(LAYOUT)_ss_100C_1v60.spef \
  REPORT_LIBS="$(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" $(PNR_SCRIPT) scripts/read_path_report.tcl

read-path-report: $(DONE)/gds
	rm -f $(FLOW)/read_path_report.txt
	for grade in $(VIEW_GRADES); do \
	  log=$(FLOW)/read_path_$${grade%:*}.log; \
	  $(call read_path_run,$${grade%:*},$${grade#*:},$(SDC)) > $$log 2>&1 || { grep "FAIL\|rror" $$log | head; exit 1; }; \
	  grep -q "^read_path .* done" $$log || { tail -5 $$log; exit 1; }; \
	  grep "^read_path" $$log | grep -v done >> $(FLOW)/read_path_report.txt; \
	done
	cat $(FLOW)/read_path_report.txt
	sed '$$a remove_clock [all_clocks]' $(SDC) > $(FLOW)/read_path_broken.sdc
	! $(call read_path_run,broken,13.333,$(FLOW)/read_path_broken.sdc) > $(FLOW)/read_path_broken.log 2>&1
	grep "^read_path broken ss_100C_1v60 FAIL" $(FLOW)/read_path_broken.log | head -1

# The floorplan and scan check, the withdrawn macro and the instances of both
# netlists, on the final views.
CHECK_NETLISTS = python3 scripts/check_netlists.py --def $(FINAL)/$(LAYOUT).def \
  $(foreach spice,$(CELL_SPICE),--spice $(spice)) \
  --lef $(KIT)/platform/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF)

check-final: $(DONE)/gds
	python3 scripts/check_floorplan.py --def $(FINAL)/$(LAYOUT).def \
	  --floorplan-def $(RESULTS)/2_floorplan.def --config flow/config.mk \
	  --lef $(KIT)/platform/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF)
	python3 scripts/check_withdrawn.py $(FINAL)/$(LAYOUT).v $(FINAL)/$(LAYOUT).def $(FINAL)/$(LAYOUT).gds \
	  $(KIT)/platform/sky130hd/lef $(KIT)/sram/lef
	$(CHECK_NETLISTS) --netlist $(FINAL)/$(LAYOUT).v --lvs-netlist $(FINAL)/$(LAYOUT)_lvs.v
	$(MAKE) --no-print-directory -o $(DONE)/gds check-netlists-selftest

# A hand-off netlist short of one antenna diode, and an LVS netlist with one
# SRAM supply pin open, must each fail.
NETLIST_CHECK_DIR := $(FLOW)/netlist_check
check-netlists-selftest: $(DONE)/gds
	rm -rf $(NETLIST_CHECK_DIR) && mkdir -p $(NETLIST_CHECK_DIR)
	awk '!cut && /^ *sky130_fd_sc_hd__diode_2 .*;$$/ { cut = 1; next } 1' $(FINAL)/$(LAYOUT).v \
	  > $(NETLIST_CHECK_DIR)/no_diode.v
	! $(CHECK_NETLISTS) --netlist $(NETLIST_CHECK_DIR)/no_diode.v --lvs-netlist $(FINAL)/$(LAYOUT)_lvs.v \
	  > $(NETLIST_CHECK_DIR)/no_diode.log
	grep "^check_netlists: FAIL hand-off sky130_fd_sc_hd__diode_2 " $(NETLIST_CHECK_DIR)/no_diode.log
	sed '0,/\.vccd1(VDD)/s//.vccd1()/' $(FINAL)/$(LAYOUT)_lvs.v > $(NETLIST_CHECK_DIR)/open_vccd1.v
	! $(CHECK_NETLISTS) --netlist $(FINAL)/$(LAYOUT).v --lvs-netlist $(NETLIST_CHECK_DIR)/open_vccd1.v \
	  > $(NETLIST_CHECK_DIR)/open_vccd1.log
	grep "^check_netlists: FAIL LVS .*u_macro has no net on vccd1" $(NETLIST_CHECK_DIR)/open_vccd1.log
	@echo "check-netlists-selftest: a missing diode and an open SRAM supply pin both fail"

# TIMING MODEL CHECK
# Each corner's timing model against the final netlist timed with that
# corner's SPEF, port group by port group. A difference is allowed up to
# MODEL_BOUND_PS or MODEL_BOUND_PCT of the netlist's figure, whichever is
# larger.
MODEL_CHECK_DIR := $(FLOW)/model_check
MODEL_BOUND_PS  := 5
MODEL_BOUND_PCT := 0.5
MODEL_CHECK = CHECK_DESIGN=$(DESIGN) CHECK_NETLIST=$(FINAL)/$(LAYOUT).v CHECK_SDC=$(FLOW)/views.sdc \
  CHECK_BOUND_PS=$(MODEL_BOUND_PS) CHECK_BOUND_PCT=$(MODEL_BOUND_PCT) $(PNR_SCRIPT) scripts/check_models.tcl

# model_side WORK CORNER MODEL_CORNER
define model_side
CHECK_SIDE=model CHECK_WORK=$(1) CHECK_CORNER=$(2) CHECK_TABLE=$(1)/$(2).tsv \
  CHECK_LIBS=$(FINAL)/$(LAYOUT)_$(3).lib $(MODEL_CHECK) > $(1)/model_$(2).log 2>&1
endef

# netlist_side WORK CORNER
define netlist_side
CHECK_SIDE=netlist CHECK_WORK=$(1) CHECK_CORNER=$(2) CHECK_TABLE=$(1)/$(2).tsv \
  CHECK_LIBS="$(KIT)/lib/sky130_fd_sc_hd__$(2).lib $(SRAM_LIB)" CHECK_SPEF=$(FINAL)/$(LAYOUT)_$(2).spef \
  $(MODEL_CHECK) > $(1)/netlist_$(2).log 2>&1 || { tail -20 $(1)/netlist_$(2).log; exit 1; }
endef

check-models: $(DONE)/gds
	rm -rf $(MODEL_CHECK_DIR) && mkdir -p $(MODEL_CHECK_DIR)
	for corner in $(VIEW_CORNERS); do \
	  $(call netlist_side,$(MODEL_CHECK_DIR),$$corner); \
	  $(call model_side,$(MODEL_CHECK_DIR),$$corner,$$corner); status=$$?; \
	  grep "^model_check" $(MODEL_CHECK_DIR)/model_$$corner.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^model_check $$corner pass" $(MODEL_CHECK_DIR)/model_$$corner.log; then exit 1; fi; \
	done
	$(MAKE) --no-print-directory -o $(DONE)/gds check-models-selftest

# The fast corner's model compared at the slow corner must fail.
WRONG_CORNER_DIR := $(MODEL_CHECK_DIR)/wrong_corner
check-models-selftest: $(DONE)/gds
	rm -rf $(WRONG_CORNER_DIR) && mkdir -p $(WRONG_CORNER_DIR)
	$(call netlist_side,$(WRONG_CORNER_DIR),ss_100C_1v60)
	! $(call model_side,$(WRONG_CORNER_DIR),ss_100C_1v60,ff_n40C_1v95)
	grep "^model_check ss_100C_1v60 drain_outputs clock_to_output FAIL" $(WRONG_CORNER_DIR)/model_ss_100C_1v60.log
	grep -x "model_check ss_100C_1v60 fail" $(WRONG_CORNER_DIR)/model_ss_100C_1v60.log
	@echo "check-models-selftest: the fast corner's model fails at the slow corner"


# REVISION FIELD
# The hand-off netlist has exactly one tie cell of the revision wrapper for
# each bit, reaching only its own read register, and the field reads its
# release value. A copy with the ties of bits 0 and 1 merged must fail. The
# netlist then reads the value in simulation, and a copy with bit 0 moved to
# the other output of its tie cell reads the other metal revision and fails
# against the release value.
REVISION_VALUE := 00000400
REVISION_DIR   := $(FLOW)/revision
REVISION_CHECK  = python3 scripts/check_revision.py --lib $(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  --lib $(SRAM_LIB) --expect 0x$(shell printf '%04x' $$((0x$(REVISION_VALUE))))
REVISION_FILES  = tests/revision/revision_tb.sv $(CELL_MODELS) $(SRAM_MODEL)

check-revision: $(DONE)/gds
	rm -rf $(REVISION_DIR) && mkdir -p $(REVISION_DIR)
	$(REVISION_CHECK) --netlist $(FINAL)/$(LAYOUT).v
	python3 tests/revision/merge_ties.py $(FINAL)/$(LAYOUT).v $(REVISION_DIR)/merged.v
	! $(REVISION_CHECK) --netlist $(REVISION_DIR)/merged.v > $(REVISION_DIR)/merged.log
	grep "^check_revision: FAIL bit 1 has no tie cell" $(REVISION_DIR)/merged.log
	grep "^check_revision: FAIL bit 0 reaches 2 registers" $(REVISION_DIR)/merged.log
	$(call run_sim,$(REVISION_DIR)/release.log,revision_tb,$(REVISION_FILES) $(FINAL)/$(LAYOUT).v,$(SIM_NETLIST_OPTIONS) +expect=$(REVISION_VALUE)) \
	  || { grep "REVISION\|rror" $(REVISION_DIR)/release.log | head -20; exit 1; }
	grep -x "REVISION PASS 0x$(REVISION_VALUE)" $(REVISION_DIR)/release.log
	python3 tests/revision/move_tie.py $(FINAL)/$(LAYOUT).v --bit 0 --out $(REVISION_DIR)/moved.v > $(REVISION_DIR)/moved.txt
	test "$$(cat $(REVISION_DIR)/moved.txt)" = "$$(printf '%08x' $$((0x$(REVISION_VALUE) ^ 1)))"
	! $(REVISION_CHECK) --netlist $(REVISION_DIR)/moved.v > $(REVISION_DIR)/moved_ties.log
	grep "^check_revision: FAIL value 0x0401 differs from the expected 0x0400" $(REVISION_DIR)/moved_ties.log
	$(call run_sim,$(REVISION_DIR)/moved.log,revision_tb,$(REVISION_FILES) $(REVISION_DIR)/moved.v,$(SIM_NETLIST_OPTIONS) +expect=$$(cat $(REVISION_DIR)/moved.txt)) \
	  || { grep "REVISION\|rror" $(REVISION_DIR)/moved.log | head -20; exit 1; }
	grep -x "REVISION PASS 0x$$(cat $(REVISION_DIR)/moved.txt)" $(REVISION_DIR)/moved.log
	! $(call run_sim,$(REVISION_DIR)/moved_old.log,revision_tb,$(REVISION_FILES) $(REVISION_DIR)/moved.v,$(SIM_NETLIST_OPTIONS) +expect=$(REVISION_VALUE))
	grep "^REVISION FAIL" $(REVISION_DIR)/moved_old.log
	@echo "check-revision: 16 ties read 0x$(REVISION_VALUE), merged ties fail, and bit 0 moved reads 0x$$(cat $(REVISION_DIR)/moved.txt) and fails"

# SPARE CELLS
# The clusters of the final layout: mix, ties, reach from the registers and
# the register inputs at 10 ns with less slack than one spare gate of the
# worst type at their nearest cluster (scripts/spare_reach.py). Every
# register of both clocks must be in the logic group, and the dout1 capture
# registers are listed with their reach in capture.txt. The list of spares
# must equal the committed hand-off list. A copy of the layout with one
# cluster short of a cell, one spare on a logic net, one capture register
# moved into the north channel and one register renamed into the spares must
# fail.
SPARE_LIMITS = SPARE_REACH_UM=$(shell awk '/SPARE_REACH *=/ { print $$NF }' flow/place.mk) \
  SPARE_DRAIN_READY_UM=$(shell awk '/SPARE_DRAIN_READY *=/ { print $$NF }' flow/place.mk) \
  SPARE_STAGE4_UM=$(shell awk '/SPARE_STAGE4 *=/ { print $$NF }' flow/place.mk)
SPARE_COST   = SPARE_COST_NS=0.768 SPARE_COST_NS_PER_UM=0.00262
SPARE_LIST  := views/$(LAYOUT)_spares.txt
SPARE_DIR   := $(FLOW)/spares
SPARE_REPORT = REPORT_LIBS="$(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" REPORT_SDC=$(SDC) $(SPARE_LIMITS) \
  $(PNR_SCRIPT) scripts/spare_report.tcl

spare-report: $(DONE)/gds
	rm -rf $(SPARE_DIR) && mkdir -p $(SPARE_DIR)
	ODB=$(RESULTS)/6_final.odb SPARE_LIST=$(SPARE_DIR)/spares.txt SPARE_CAPTURE=$(SPARE_DIR)/capture.txt \
	  SPARE_TIMING=1 ACQ_PERIOD_NS=$(FAULT_PERIOD) REPORT_SPEF=$(FINAL)/$(LAYOUT)_ss_100C_1v60.spef $(SPARE_COST) \
	  $(SPARE_REPORT) > $(SPARE_DIR)/report.log 2>&1; status=$$?; \
	  grep "^spare_report" $(SPARE_DIR)/report.log | grep -v "^spare_report cluster "; \
	  [ $$status -eq 0 ] && grep -q "^spare_report pass" $(SPARE_DIR)/report.log
	cmp $(SPARE_DIR)/spares.txt $(SPARE_LIST)
	ODB=$(RESULTS)/6_final.odb BAD_ODB=$(SPARE_DIR)/broken.odb $(PNR_SCRIPT) scripts/break_spares.tcl > $(SPARE_DIR)/break.log 2>&1
	! ODB=$(SPARE_DIR)/broken.odb $(SPARE_REPORT) > $(SPARE_DIR)/broken.log 2>&1
	grep "^spare_report FAIL cluster 01 has no nand2" $(SPARE_DIR)/broken.log
	grep "^spare_report FAIL spare_c02_inv_0/A is on " $(SPARE_DIR)/broken.log
	grep "^spare_report FAIL capture register g_bank\[0\]\.u_bank_port\.read_data\[0\]" $(SPARE_DIR)/broken.log
	grep "^spare_report FAIL acq_clk register spare_renamed is not in the logic group" $(SPARE_DIR)/broken.log
	@echo "spare-report: the clusters pass, and a broken copy fails"

# The committed hand-off list, taken from the last build.
spare-list: $(DONE)/gds
	mkdir -p $(SPARE_DIR)
	ODB=$(RESULTS)/6_final.odb SPARE_LIST=$(SPARE_LIST) $(SPARE_REPORT) > $(SPARE_DIR)/list.log 2>&1 \
	  || { grep "^spare_report" $(SPARE_DIR)/list.log | tail -5; exit 1; }

# BASE-LAYER DIGEST
# Every instance of the layout and the wires and vias of every layer, with
# the versions of the tools, flow scripts and kit views that built it: the
# base of any later metal-only release. base-digest renews the committed
# digest from the build, and check-base compares each build with it in full.
# A copy of the DEF with one cell moved by one site, and one with one wire of
# a net moved by one track, must each fail.
BASE_DIGEST := views/$(LAYOUT)_base.digest
DIGEST_DIR  := $(FLOW)/digest

build-versions: $(DONE)/gds
	$(call write_versions,$(DIGEST_DIR)/versions.txt,$(KIT))
	cat $(DIGEST_DIR)/versions.txt

base-digest: build-versions
	python3 scripts/base_digest.py write --def $(FINAL)/$(LAYOUT).def --versions $(DIGEST_DIR)/versions.txt \
	  --lef $(TECH_LEF) --out $(BASE_DIGEST)

BASE_COMPARE = python3 scripts/base_digest.py compare --versions $(DIGEST_DIR)/versions.txt --digest $(BASE_DIGEST) \
  --lef $(TECH_LEF)

check-base: build-versions
	$(BASE_COMPARE) --def $(FINAL)/$(LAYOUT).def
	awk '/^COMPONENTS/ { inside = 1 } inside && !moved && / PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF - 4) += 460; moved = 1 } \
	  /^END COMPONENTS/ { inside = 0 } 1' $(FINAL)/$(LAYOUT).def > $(DIGEST_DIR)/moved.def
	! $(BASE_COMPARE) --def $(DIGEST_DIR)/moved.def > $(DIGEST_DIR)/moved.log
	grep "^base_digest: FAIL" $(DIGEST_DIR)/moved.log
	grep "^base_digest: build  *class " $(DIGEST_DIR)/moved.log
	awk '/^NETS/ { inside = 1 } inside && !moved && /^ *NEW met2 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)$$/ { $$4 += 460; moved = 1 } \
	  /^END NETS/ { inside = 0 } 1' $(FINAL)/$(LAYOUT).def > $(DIGEST_DIR)/rerouted.def
	! $(BASE_COMPARE) --def $(DIGEST_DIR)/rerouted.def > $(DIGEST_DIR)/rerouted.log
	grep "^base_digest: build  *layer met2 " $(DIGEST_DIR)/rerouted.log
	@echo "check-base: the build equals the committed digest, and a moved cell and a moved wire fail"

# DROP COUNT AT GATE LEVEL
# The testbench's saturation run and its REVISION reads on the hand-off
# netlist at both periods. A copy of the netlist with REVISION bit 0 moved to
# the other output of its tie cell must fail. The simulator exits 0 on a
# failed bench, so the log is read for the verdict. The bench takes the expected REVISION from the bench
# defines of each grade's design file (ACQ_REVISION), as sign-off's runs do,
# so this check has no value of its own.
SATURATION_DIR   := $(FLOW)/saturation
SATURATION_FILES  = tb/acq_tb_pkg.sv tb/acq_decimator_tb.sv $(CELL_MODELS) $(SRAM_MODEL)
bench_defines = $$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join("-D%s=%s" % item for item in d["bench"].get("defines", {}).items()))' $(1))

# saturation_run LOG NETLIST PERIOD DESIGN_FILE
define saturation_run
$(call run_sim,$(SATURATION_DIR)/$(1),acq_decimator_tb,$(SATURATION_FILES) $(2),-I tb $(SIM_NETLIST_OPTIONS) $(call bench_defines,$(4)) +test=saturation +period_ns=$(3))
endef

check-saturation: $(DONE)/gds
	rm -rf $(SATURATION_DIR) && mkdir -p $(SATURATION_DIR)
	for grade in $(SATURATION_GRADES); do \
	  file=$${grade%:*}; period=$${grade#*:}; \
	  $(call saturation_run,release_$$period.log,$(FINAL)/$(LAYOUT).v,$$period,$$file) \
	    || { grep "^ERROR\|^BENCH" $(SATURATION_DIR)/release_$$period.log | head -20; exit 1; }; \
	  grep -qx "BENCH PASS" $(SATURATION_DIR)/release_$$period.log \
	    || { grep "^ERROR\|^BENCH" $(SATURATION_DIR)/release_$$period.log | head -20; exit 1; }; \
	  echo "check-saturation: release netlist at $$period ns: BENCH PASS"; \
	done
	python3 tests/revision/move_tie.py $(FINAL)/$(LAYOUT).v --bit 0 --out $(SATURATION_DIR)/moved.v > /dev/null
	$(call saturation_run,moved.log,$(SATURATION_DIR)/moved.v,$(FAULT_PERIOD),$(FAULT_DESIGN)) || true
	! grep -qx "BENCH PASS" $(SATURATION_DIR)/moved.log
	grep -m1 "REVISION reads 0x00000401, expected 0x00000400" $(SATURATION_DIR)/moved.log
	@echo "check-saturation: the hand-off netlist passes at the layout's periods, and a copy with one tie moved fails"

# SRAM CLOCK EDGES
# The workload of each grade on the RTL with a probe bound to every SRAM
# macro: the selects of each port in each phase of the run, the rising edges
# that the gating rule passes and those that reach the pin (Acquisition
# decimator: specification, SRAM clock gating). Every pin must see exactly the
# rule's edges, and the committed expectation of its grade. sram-expect
# renews that expectation from this run.
SRAM_EDGE_DIR    := $(FLOW)/sram_edges
SRAM_EDGE_EXPECT := tests/power/sram_edges.txt
SRAM_PROBE       := tests/power/sram_clock_probe.sv
# grade, period in ns, and release 2.0's SRAM macro power at tt on the
# workload in mW (signoff-18)
SRAM_EDGE_GRADES := 75:13.333:63.160 100:10:70.854
SRAM_EDGE_PJ      = $(shell grep -A12 'pin(clk0)' $(SRAM_LIB) | sed -n 's/.*values("\([0-9.e+-]*\)").*/\1/p' | head -1)
SRAM_MACRO_MW     = $(shell awk -F= '/^macro_mw\./ { gsub(/ /, "", $$2); print $$2 }' signoff/$(DESIGN).limits.toml)
SRAM_COUNT        = python3 tests/power/sram_clock_count.py --edge-pj $(SRAM_EDGE_PJ) --macro-mw-each $(SRAM_MACRO_MW)
DESIGN_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sram_grade        = $(word $(2),$(subst :, ,$(1)))

sram-count: $(DONE)/kit
	rm -rf $(SRAM_EDGE_DIR)/rtl && mkdir -p $(SRAM_EDGE_DIR)/rtl
	BENCH_OUT=$(SRAM_EDGE_DIR)/rtl DESIGN_FILES="$(DESIGN_RTL) $(SRAM_PROBE)" \
	  BENCH_DEFINES="$(call bench_defines,design.json) -DPROBE_PHASES" tests/run_bench.sh -j $(THREADS) \
	  $(foreach grade,$(SRAM_EDGE_GRADES),"+test=workload +phase=0 +period_ns=$(call sram_grade,$(grade),2)")
	rm -f $(SRAM_EDGE_DIR)/expect.txt
	for grade in $(SRAM_EDGE_GRADES); do \
	  set -- $$(echo $$grade | tr : ' '); \
	  $(SRAM_COUNT) $(SRAM_EDGE_DIR)/rtl/run.test=workload,phase=0,period_ns=$$2.log --grade $$1 \
	    --baseline-macro-mw $$3 --check $(if $(SRAM_EDGE_RENEW),,--expect $(SRAM_EDGE_EXPECT)) \
	    --write-expect $(SRAM_EDGE_DIR)/expect.txt || exit 1; \
	done

sram-expect:
	$(MAKE) --no-print-directory sram-count SRAM_EDGE_RENEW=1
	( echo "# Generated by make sram-expect (tests/power/sram_clock_count.py) from the RTL workload; do not edit"; \
	  echo "# grade bank port rising_edges"; cat $(SRAM_EDGE_DIR)/expect.txt ) > $(SRAM_EDGE_EXPECT)

# The same workload on the hand-off netlist at both grades, in two states as
# sign-off's power run takes it, with the probe reading the reset from the
# synchronizer's second stage. Every pin must see exactly the rule's edges and
# the committed expectation. The count must fail on a log short of one pin
# and on the netlist's run when every cycle is asked for. A copy with bank 3's
# port 1 gate held on by its enable must fail on that pin alone, and so must
# one with bank 6's port 1 gate held on by its test enable (sign-off's mutant
# 9 of release 3.0, which the locked testbench passes), a copy of the RTL without
# the closing terms on every pin, and a copy with the override tie moved to
# its high output must clock every pin in every cycle and fail the rule on
# every pin. SRAM_EDGE_NETLIST can name the synthesized netlist, with
# -o $(DONE)/gds.
SRAM_EDGE_NETLIST ?= $(FINAL)/$(LAYOUT).v
SRAM_GATE_DIR     := $(SRAM_EDGE_DIR)/gate
SRAM_GATE_FILES    = $(CELL_MODELS) $(SRAM_EDGE_DIR)/sram_model.v tb/acq_tb_pkg.sv tb/acq_decimator_tb.sv $(SRAM_PROBE)
SRAM_OPEN_RTL      = $(patsubst rtl/bank_port.sv,$(SRAM_GATE_DIR)/bank_port.sv,$(DESIGN_RTL))
SRAM_RULE_FAIL    := ^sram_clock_count: FAIL $(FAULT_GRADE) bank [0-7] clk[01] has [0-9]* rising edges, the rule passes [0-9]*$$

# sram_gate_run NAME NETLIST PERIOD DESIGN_FILE PLUSARGS: builds the bench on
# the netlist in SRAM_GATE_DIR/NAME and runs the workload into NAME.log
define sram_gate_run
mkdir -p $(SRAM_GATE_DIR)/$(1) && \
$(call build_bench2,$(SRAM_GATE_DIR)/$(1),$(SRAM_GATE_FILES) $(2),-Itb -DFUNCTIONAL -DUNIT_DELAY= -DPROBE_NETLIST $(call bench_defines,$(4))) \
  || { tail -5 $(SRAM_GATE_DIR)/$(1)/build.log; exit 1; }; \
$(call run_bench2,$(SRAM_GATE_DIR)/$(1),run.log,+test=workload +phase=0 +period_ns=$(3) $(5)); \
cp $(SRAM_GATE_DIR)/$(1)/run.log $(SRAM_GATE_DIR)/$(1).log
endef

# sram_bench_passed LOG
sram_bench_passed = grep -qx "BENCH PASS" $(SRAM_GATE_DIR)/$(1) || { grep "^ERROR\|^BENCH" $(SRAM_GATE_DIR)/$(1) | head -20; exit 1; }

check-sram-clocks: $(DONE)/gds
	rm -rf $(SRAM_GATE_DIR) && mkdir -p $(SRAM_GATE_DIR)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(SRAM_MODEL) > $(SRAM_EDGE_DIR)/sram_model.v

	# netlist at both grades
	for grade in $(SRAM_GATE_GRADES); do \
	  set -- $$(echo $$grade | tr : ' '); \
	  $(call sram_gate_run,release_$$1,$(SRAM_EDGE_NETLIST),$$2,$$3) || exit 1; \
	  $(call sram_bench_passed,release_$$1.log); \
	  $(SRAM_COUNT) $(SRAM_GATE_DIR)/release_$$1.log --grade $$1 --check --expect $(SRAM_EDGE_EXPECT) \
	    > $(SRAM_GATE_DIR)/release_$$1.txt || { grep "FAIL" $(SRAM_GATE_DIR)/release_$$1.txt; exit 1; }; \
	  tail -n 1 $(SRAM_GATE_DIR)/release_$$1.txt; \
	done
	! $(SRAM_COUNT) $(SRAM_GATE_DIR)/release_$(FAULT_GRADE).log --grade $(FAULT_GRADE) --every-cycle > $(SRAM_GATE_DIR)/every_cycle.txt
	test $$(grep -c "FAIL $(FAULT_GRADE) bank [0-7] clk[01] has [0-9]* rising edges in [0-9]* cycles$$" $(SRAM_GATE_DIR)/every_cycle.txt) -eq 16
	awk '/^SRAM_PROBE / && !cut { cut = 1; next } 1' $(SRAM_GATE_DIR)/release_$(FAULT_GRADE).log > $(SRAM_GATE_DIR)/short.log
	! $(SRAM_COUNT) $(SRAM_GATE_DIR)/short.log --grade $(FAULT_GRADE) --check > $(SRAM_GATE_DIR)/short.txt
	grep "^sram_clock_count: FAIL 15 of 16 SRAM clock pins reported" $(SRAM_GATE_DIR)/short.txt

	# one gate held on
	python3 tests/power/clock_edit.py $(SRAM_EDGE_NETLIST) --gate-on 3 1 --out $(SRAM_GATE_DIR)/gate_on.v
	$(call sram_gate_run,gate_on,$(SRAM_GATE_DIR)/gate_on.v,$(FAULT_PERIOD),$(FAULT_DESIGN))
	$(call sram_bench_passed,gate_on.log)
	! $(SRAM_COUNT) $(SRAM_GATE_DIR)/gate_on.log --grade $(FAULT_GRADE) --check > $(SRAM_GATE_DIR)/gate_on.txt
	grep "FAIL" $(SRAM_GATE_DIR)/gate_on.txt
	test "$$(grep -c "FAIL" $(SRAM_GATE_DIR)/gate_on.txt) $$(grep -c " bank 3 clk1 has " $(SRAM_GATE_DIR)/gate_on.txt)" = "1 1"
	grep -q "$(SRAM_RULE_FAIL)" $(SRAM_GATE_DIR)/gate_on.txt

	# sign-off's mutant 9, the test enable of bank 6's port 1 gate inverted,
	# which holds that gate on in function and passes the locked testbench
	python3 tests/power/clock_edit.py $(SRAM_EDGE_NETLIST) --gate-on 6 1 --pin SCE --out $(SRAM_GATE_DIR)/test_on.v
	$(call sram_gate_run,test_on,$(SRAM_GATE_DIR)/test_on.v,$(FAULT_PERIOD),$(FAULT_DESIGN))
	$(call sram_bench_passed,test_on.log)
	! $(SRAM_COUNT) $(SRAM_GATE_DIR)/test_on.log --grade $(FAULT_GRADE) --check > $(SRAM_GATE_DIR)/test_on.txt
	grep "FAIL" $(SRAM_GATE_DIR)/test_on.txt
	test "$$(grep -c "FAIL" $(SRAM_GATE_DIR)/test_on.txt) $$(grep -c " bank 6 clk1 has " $(SRAM_GATE_DIR)/test_on.txt)" = "1 1"

	# RTL without the closing edges
	sed -e 's/^\(  assign clock_enable0 = write_q\) || write_closing/\1/' \
	  -e 's/^\(  assign clock_enable1 = read_enable\) || read_q/\1/' rtl/bank_port.sv > $(SRAM_GATE_DIR)/bank_port.sv
	grep -qx "  assign clock_enable0 = write_q || !rst_n || clock_on;" $(SRAM_GATE_DIR)/bank_port.sv
	grep -qx "  assign clock_enable1 = read_enable || !rst_n || clock_on;" $(SRAM_GATE_DIR)/bank_port.sv
	BENCH_OUT=$(SRAM_GATE_DIR)/open DESIGN_FILES="$(SRAM_OPEN_RTL) $(SRAM_PROBE)" \
	  BENCH_DEFINES="$(call bench_defines,$(FAULT_DESIGN))" tests/run_bench.sh -j $(THREADS) \
	  "+test=workload +phase=0 +period_ns=$(FAULT_PERIOD)"
	! $(SRAM_COUNT) "$(SRAM_GATE_DIR)/open/run.test=workload,phase=0,period_ns=$(FAULT_PERIOD).log" --grade $(FAULT_GRADE) --check \
	  > $(SRAM_GATE_DIR)/open.txt
	grep -m 1 "FAIL" $(SRAM_GATE_DIR)/open.txt
	test $$(grep -c "$(SRAM_RULE_FAIL)" $(SRAM_GATE_DIR)/open.txt) -eq 16

	# override tie moved
	python3 tests/power/clock_edit.py $(SRAM_EDGE_NETLIST) --move-tie --out $(SRAM_GATE_DIR)/tie_moved.v
	$(call sram_gate_run,tie_moved_every,$(SRAM_GATE_DIR)/tie_moved.v,$(FAULT_PERIOD),$(FAULT_DESIGN),+probe_all_edges)
	$(call sram_bench_passed,tie_moved_every.log)
	$(SRAM_COUNT) $(SRAM_GATE_DIR)/tie_moved_every.log --grade $(FAULT_GRADE) --check --every-cycle \
	  > $(SRAM_GATE_DIR)/tie_moved_every.txt || { grep "FAIL" $(SRAM_GATE_DIR)/tie_moved_every.txt; exit 1; }
	tail -n 1 $(SRAM_GATE_DIR)/tie_moved_every.txt
	$(call run_bench2,$(SRAM_GATE_DIR)/tie_moved_every,run_plain.log,+test=workload +phase=0 +period_ns=$(FAULT_PERIOD))
	cp $(SRAM_GATE_DIR)/tie_moved_every/run_plain.log $(SRAM_GATE_DIR)/tie_moved.log
	$(call sram_bench_passed,tie_moved.log)
	! $(SRAM_COUNT) $(SRAM_GATE_DIR)/tie_moved.log --grade $(FAULT_GRADE) --check > $(SRAM_GATE_DIR)/tie_moved.txt
	grep -m 1 "FAIL" $(SRAM_GATE_DIR)/tie_moved.txt
	test $$(grep -c "$(SRAM_RULE_FAIL)" $(SRAM_GATE_DIR)/tie_moved.txt) -eq 16
	@echo "check-sram-clocks: every SRAM clock pin has the rule's edges at both grades, and a gate held on by its enable or its test enable, the RTL without the closing edges and the moved override tie each fail"

# SRAM PORT CONTROL
# The control logic of each macro port, simulated at transistor level from
# the kit's netlist at the 75 MHz grade's period. After a selected edge the
# clock stops low for four periods, through which wl_en must stay above 90%
# of the supply, and the closing edge, deselected, must bring it below 10%
# for the rest of the run. A run with the closing edge selected and one with
# the clock left running after the selected edge must fail.
SRAM_CONTROL_DIR := $(FLOW)/sram_control
SRAM_CONTROL      = python3 tests/sram_control/control_logic.py --work $(SRAM_CONTROL_DIR)

check-sram-control:
	rm -rf $(SRAM_CONTROL_DIR) && mkdir -p $(SRAM_CONTROL_DIR)
	$(SRAM_CONTROL) control_logic_r
	$(SRAM_CONTROL) control_logic_rw
	! $(SRAM_CONTROL) control_logic_r --fault closing-selected > $(SRAM_CONTROL_DIR)/closing_selected.txt
	grep "^sram_control: FAIL control_logic_r wl_en max .* (after the closing edge" $(SRAM_CONTROL_DIR)/closing_selected.txt
	! $(SRAM_CONTROL) control_logic_r --fault clock-running > $(SRAM_CONTROL_DIR)/clock_running.txt
	grep "^sram_control: FAIL control_logic_r wl_en min .* (clock stopped low" $(SRAM_CONTROL_DIR)/clock_running.txt
	@echo "check-sram-control: wl_en of both ports holds through the stopped clock and falls at the closing edge, and both faults fail"

# HOLD REPAIR
# The ledgers of the three stages that repair hold (the tree stage, the
# repair after global routing and the ECO round): no hold cell may go to a
# pin whose ends all met the stage's margin before the repair, and the hold
# cells of all stages may number at most 50 (Acquisition decimator:
# specification, Hold repair). A copy of the tree stage's ledger with one
# such pin must fail.
HOLD_DIR          := $(FLOW)/hold
HOLD_CELL_CEILING := 50
HOLD_LEDGERS       = $(HOLD_DIR)/tree.txt $(HOLD_DIR)/grt.txt $(HOLD_DIR)/eco.txt

hold-report: $(DONE)/gds
	python3 scripts/hold_report.py --ceiling $(HOLD_CELL_CEILING) $(HOLD_LEDGERS)
	mkdir -p $(HOLD_DIR)/selftest
	sed 's/all ends met it [0-9]*/all ends met it 1/' $(HOLD_DIR)/tree.txt > $(HOLD_DIR)/selftest/tree.txt
	! python3 scripts/hold_report.py --ceiling $(HOLD_CELL_CEILING) $(HOLD_DIR)/selftest/tree.txt \
	  > $(HOLD_DIR)/selftest/report.log
	grep "^hold_report: FAIL tree: 1 padded pins reach only ends that met the margin" $(HOLD_DIR)/selftest/report.log
	@echo "hold-report: every stage padded only pins below its margin, and a ledger with one pin that met it fails"

# SIGN-OFF
# Rebuilds both layouts from an empty build folder through the full-layer
# flow to GDS, one after the other, runs the sign-off command on the three
# configurations side by side and then our own checks: those of the design
# once and those of a layout on each layout. Each check runs even when an
# earlier one failed, and the target fails at the end if any did. The checks
# take the layout as built (-o), so that a source edited during the run does
# not rebuild it under them. With --record, where every configuration writes
# runs/signoff.csv, the configurations run one after the other.
SIGNOFF_OUT     := build/signoff_make
SIGNOFF_LAYOUTS := $(DESIGN) $(DESIGN)-compact
SIGNOFF_CONFIGS := signoff/$(DESIGN).toml signoff/$(DESIGN)-100.toml signoff/$(DESIGN)-compact.toml
SIGNOFF_THREADS ?= $(if $(findstring --record,$(SIGNOFF_FLAGS)),$(THREADS),5)
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=
DESIGN_CHECKS := xcheck unit-tests check-sram-control
LAYOUT_CHECKS := scan-shift clock-report check-final selftest check-models check-revision spare-report \
                 check-base check-saturation hold-report check-sram-clocks port-report

signoff:
	for layout in $(SIGNOFF_LAYOUTS); do $(MAKE) --no-print-directory LAYOUT=$$layout clean-flow || exit 1; done
	for layout in $(SIGNOFF_LAYOUTS); do $(MAKE) --no-print-directory LAYOUT=$$layout gds synth place || exit 1; done
	failed=""; pids=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$$name $(SIGNOFF_FLAGS) > $(FLOW)/signoff_$$name.log 2>&1 & \
	  pid=$$!; \
	  case "$(SIGNOFF_FLAGS)" in \
	    *--record*) wait $$pid || failed="$$failed signoff:$$name";; \
	    *) pids="$$pids $$pid:$$name";; \
	  esac; \
	done; \
	for entry in $$pids; do \
	  wait $${entry%%:*} || failed="$$failed signoff:$${entry#*:}"; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
	  grep "^PASS\|^FAIL\|^N/A\|^OPEN\|^figures\|^SIGNOFF" $(FLOW)/signoff_$$(basename $$config .toml).log; \
	done; \
	for check in $(DESIGN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(FLOW)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -3 $(FLOW)/$$check.log; \
	done; \
	for layout in $(SIGNOFF_LAYOUTS); do \
	  flow=build/flow$${layout#$(DESIGN)}; \
	  for check in $(LAYOUT_CHECKS); do \
	    $(MAKE) --no-print-directory LAYOUT=$$layout -o $$flow/done/gds -o $$flow/done/place $$check \
	      > $$flow/$$check.log 2>&1 || failed="$$failed $$layout:$$check"; \
	    echo "$$layout $$check:"; tail -3 $$flow/$$check.log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
	@echo "make signoff: every check passed"

# The landing check: sources and bench, the flow through placement with its
# checks, equivalence of the placed netlist and the early sign-off run.
# Landing check, as the README gives it: function, model, four-state
# simulation, the flow through placement with its checks, equivalence, early
# sign-off and the checks' own failure tests.
ci:
	python3 scripts/run_ci.py

# The reference model refuses its bad cases and agrees with one logged run.
model-check:
	BENCH_OUT=build/model tests/check_model.sh

clean-flow:
	rm -rf $(FLOW)/orfs $(STAMPS) $(DONE) $(FINAL)
