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
KEEPOUT_SIZE    := $(shell awk '/KEEPOUT_SIZE *=/ { print $$NF }' flow/floorplan.mk)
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
        scan-shift xcheck unit-tests port-report clock-report clock-report-cts clock-report-grt check-final signoff ci model-check layout-image clock-image \
        check-models check-models-selftest check-netlists-selftest views-refresh \
        base-versions base-digest check-base check-revision spare-report spare-list base metal check-masks \
        metal-report check-saturation patch-image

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

# Every stage reads the whole configuration, and the floorplan's repair takes
# its setup margin from the tree stage's settings, so every settings file is
# an input from the floorplan on.
FLOORPLAN_INPUTS = $(STAMPS)/synth_d$(BIN_FIFO_DEPTH).sha flow/config.mk flow/floorplan.mk flow/place.mk flow/cts.mk flow/route.mk \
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

# The 75 MHz grade by default; SIGNOFF_CONFIG=signoff/$(DESIGN)-100.toml
# for the 100 MHz grade.
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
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
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL)/$(DESIGN).def IMAGE=$(PROJECT)/$(FLOW)/images/layout.png IMAGE_WIDTH=640 \
	  LEFS="$(IMAGE_LEFS)" openroad -no_init -no_splash -exit scripts/save_image.tcl > $(FLOW)/images/layout.log 2>&1
	ls -l $(FLOW)/images/layout.png

# The nets that the metal-only patch changed, over the cells around them.
patch-image: $(DONE)/gds
	@mkdir -p $(FLOW)/images
	python3 scripts/metal_nets.py only --def $(FINAL)/$(DESIGN).def --nets $(METAL_DIR)/nets.txt --out $(FLOW)/images/patch.def
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW)/images/patch.def IMAGE=$(PROJECT)/$(FLOW)/images/patch.png IMAGE_WIDTH=640 \
	  IMAGE_AREA="480 500 920 780" LEFS="$(IMAGE_LEFS)" openroad -no_init -no_splash -exit scripts/patch_image.tcl \
	  > $(FLOW)/images/patch.log 2>&1
	ls -l $(FLOW)/images/patch.png

# The clock nets alone over the macro outlines.
clock-image: $(DONE)/gds
	@mkdir -p $(FLOW)/images
	python3 scripts/clock_def.py $(FINAL)/$(DESIGN).def $(FLOW)/images/clock.def
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW)/images/clock.def IMAGE=$(PROJECT)/$(FLOW)/images/clock.png IMAGE_WIDTH=640 \
	  LEFS="$(IMAGE_LEFS)" openroad -no_init -no_splash -exit scripts/clock_image.tcl > $(FLOW)/images/clock.log 2>&1
	ls -l $(FLOW)/images/clock.png

# CLOCK TREE
CTS_INPUTS = $(STAMPS)/place.sha $(SDC) flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clock_tree.tcl \
  flow/clock_balance.tcl flow/global_route_pre.tcl tools/tools.mk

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
  tools/judge_global_route.tcl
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
ECO_INPUTS = $(STAMPS)/route.sha flow/eco.tcl scripts/odb_to_def.tcl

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

# BASE OF THE METAL-ONLY RELEASE
# Release 1.3's routed database, rebuilt from the files of its own commit in
# a folder of its own with its own make, and compared with the committed
# base digest (instances and the wires of every layer) before any edit. A
# difference stops the build.
BASE_COMMIT  := 5e392db
BASE_SOURCE  := build/base/source
BASE_FLOW    := $(BASE_SOURCE)/build/flow
BASE_RESULTS := $(BASE_FLOW)/orfs/results/sky130hd/$(DESIGN)/base
BASE_KIT     := $(BASE_SOURCE)/build/kit
BASE_DIGEST  := views/$(DESIGN)_base.digest
BASE_DIR     := $(FLOW)/base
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

$(STAMPS)/base.sha: FORCE $(DONE)/kit
	@python3 scripts/stamp.py $@ scripts/base_digest.py scripts/metal_nets.py $(BASE_DIGEST) \
	  --var commit=$(BASE_COMMIT) --var threads=$(THREADS)

# The release's own make runs without this make's flags and variables.
$(DONE)/base: $(STAMPS)/base.sha
	@rm -f $@
	rm -rf build/base && mkdir -p $(BASE_SOURCE) $(BASE_DIR)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	cd $(BASE_SOURCE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL \
	  make --no-print-directory gds THREADS=$(THREADS) > $(PROJECT)/$(BASE_DIR)/build.log 2>&1 \
	  || { tail -20 $(PROJECT)/$(BASE_DIR)/build.log; exit 1; }
	$(call write_versions,$(BASE_DIR)/versions.txt,$(BASE_KIT))
	python3 scripts/base_digest.py compare --def $(BASE_FLOW)/final/$(DESIGN).def --versions $(BASE_DIR)/versions.txt \
	  --digest $(BASE_DIGEST) --lef $(TECH_LEF) | tee $(BASE_DIR)/compare.log
	@mkdir -p $(DONE) && cp $< $@

base: $(DONE)/base

# METAL-ONLY PATCH
# The patch of release 1.3.1 on the rebuilt base: it joins spare cells to
# the drop counter's enable and moves REVISION bit 0 to the high output of
# its tie cell (flow/metal_patch.tcl). The wire that served only a pin that
# left its net is cut, and the changed nets are routed with every other net
# held (flow/metal_route.tcl): once as a trial that finds the nets that need
# a spare diode, then with those diodes. The routed nets are spliced into
# the patched DEF, which becomes the release's database, and the stock
# flow's final report and GDS merge run on it as a variant of their own.
METAL_VARIANT   := metal1
RELEASE_RESULTS := $(ORFS_WORK)/results/sky130hd/$(DESIGN)/$(METAL_VARIANT)
METAL_DIR       := $(FLOW)/metal
HELD_LAYERS     := li1,via3,met4,via4,met5
ROUTE_LEFS       = $(TECH_LEF) $(KIT)/platform/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
METAL_INPUTS     = $(STAMPS)/base.sha $(SDC) flow/metal_patch.tcl flow/metal_route.tcl flow/metal_finish.tcl \
  scripts/metal_nets.py $(METAL_ROUTE_STEPS)

$(STAMPS)/metal.sha: FORCE $(DONE)/base
	@python3 scripts/stamp.py $@ $(METAL_INPUTS) --var held=$(HELD_LAYERS)

$(DONE)/metal: $(STAMPS)/metal.sha
	@rm -f $@ $(DONE)/gds
	rm -rf $(METAL_DIR) $(RELEASE_RESULTS) && mkdir -p $(METAL_DIR) $(RELEASE_RESULTS)
	PATCH_BASE_ODB=$(PROJECT)/$(BASE_RESULTS)/6_final.odb PATCH_RC=$(KIT)/platform/sky130hd/setRC.tcl \
	  PATCH_LIBS="$(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" PATCH_SDC=$(SDC) ACQ_PERIOD_NS=10.0 \
	  PATCH_TABLE=$(METAL_DIR)/nets.tsv PATCH_NETS=$(METAL_DIR)/nets.txt PATCH_PINS=$(METAL_DIR)/pins.tsv \
	  PATCH_DONT_TOUCH=$(METAL_DIR)/dont_touch.txt PATCH_ODB=$(METAL_DIR)/patched.odb PATCH_DEF=$(METAL_DIR)/patched.def \
	  $(PNR_SCRIPT) flow/metal_patch.tcl > $(METAL_DIR)/patch.log 2>&1 || { grep "metal_patch\|rror" $(METAL_DIR)/patch.log; exit 1; }
	grep "^metal_patch" $(METAL_DIR)/patch.log
	python3 scripts/metal_nets.py prune --def $(METAL_DIR)/patched.def --lef $(TECH_LEF) --nets $(METAL_DIR)/nets.txt \
	  --pins $(METAL_DIR)/pins.tsv --held $(HELD_LAYERS) --out $(METAL_DIR)/pruned.def | tee $(METAL_DIR)/prune.log
	echo -n > $(METAL_DIR)/diodes_none.txt
	for pass in trial final; do \
	  diodes=$(METAL_DIR)/diodes_$$( [ $$pass = trial ] && echo none || echo trial ).txt; \
	  ROUTE_LEFS="$(ROUTE_LEFS)" ROUTE_STEPS=$(METAL_ROUTE_STEPS) ROUTE_DEF=$(METAL_DIR)/pruned.def PATCH_NETS=$(METAL_DIR)/nets.txt \
	    ROUTE_DIODES=$$diodes ROUTE_DIODES_OUT=$(METAL_DIR)/diodes_$$pass.txt ROUTE_ANTENNAS=$(METAL_DIR)/antennas_$$pass.rpt \
	    ROUTE_DRC=$(METAL_DIR)/drc_$$pass.rpt ROUTE_OUT=$(METAL_DIR)/routed_$$pass.def \
	    $(PNR_SCRIPT) flow/metal_route.tcl > $(METAL_DIR)/route_$$pass.log 2>&1 \
	    || { grep "metal_route\|rror" $(METAL_DIR)/route_$$pass.log; exit 1; }; \
	  grep "^metal_route" $(METAL_DIR)/route_$$pass.log | sed "s/^/$$pass: /"; \
	done
	grep -q "^metal_route: 0 wiring faults, 0 antenna violations, 0 changed nets" $(METAL_DIR)/route_final.log
	test ! -s $(METAL_DIR)/drc_final.rpt
	python3 scripts/metal_nets.py splice --def $(METAL_DIR)/pruned.def --routed $(METAL_DIR)/routed_final.def \
	  --nets $(METAL_DIR)/nets.txt --out $(METAL_DIR)/spliced.def | tee $(METAL_DIR)/splice.log
	ROUTE_LEFS="$(ROUTE_LEFS)" ROUTE_STEPS=$(METAL_ROUTE_STEPS) FINISH_DEF=$(METAL_DIR)/spliced.def PATCH_DONT_TOUCH=$(METAL_DIR)/dont_touch.txt \
	  FINISH_ODB=$(RELEASE_RESULTS)/6_1_fill.odb $(PNR_SCRIPT) flow/metal_finish.tcl > $(METAL_DIR)/finish.log 2>&1 \
	  || { grep "metal_finish\|rror" $(METAL_DIR)/finish.log; exit 1; }
	grep "^metal_finish" $(METAL_DIR)/finish.log
	cp $(BASE_RESULTS)/6_1_fill.sdc $(BASE_RESULTS)/5_route.sdc $(RELEASE_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(METAL_VARIANT) do-6_final.sdc do-6_report
	@mkdir -p $(DONE) && cp $< $@

metal: $(DONE)/metal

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
# The SDC of each mode is written for each grade (configuration name and
# acquisition period). The timing models do not depend on the period, so
# one set serves both grades.
VIEW_GRADES  := $(DESIGN):13.333 $(DESIGN)-100:10.0
RC_RULES     := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
CELL_SPICE   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice $(KIT)/sram/spice/$(SRAM).spice
VIA_LEF      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
EXTRACT_SCRIPT = openroad -no_init -no_splash -threads $(THREADS) -exit
GDS_INPUTS = $(STAMPS)/metal.sha scripts/gds_pins.py flow/write_views.tcl scripts/lef_keepout.py scripts/check_withdrawn.py

$(STAMPS)/gds.sha: FORCE $(DONE)/metal
	@python3 scripts/stamp.py $@ $(GDS_INPUTS) --var rc="$(VIEW_RC)" --var modes="$(VIEW_MODES)" \
	  --var grades="$(VIEW_GRADES)"

$(DONE)/gds: $(STAMPS)/gds.sha
	@rm -f $@
	rm -rf $(FINAL) && mkdir -p $(FINAL)
	$(ORFS) FLOW_VARIANT=$(METAL_VARIANT) do-gds
	python3 scripts/gds_pins.py --top $(DESIGN) $(RELEASE_RESULTS)/6_final.gds $(FINAL)/$(DESIGN).gds
	cp $(RELEASE_RESULTS)/6_final.def $(FINAL)/$(DESIGN).def
	VIEW=netlist VIEW_LIBS= ODB=$(RELEASE_RESULTS)/6_final.odb CELL_SPICE="$(CELL_SPICE)" \
	  OUT=$(FINAL)/$(DESIGN).v LVS_OUT=$(FINAL)/$(DESIGN)_lvs.v $(PNR_SCRIPT) flow/write_views.tcl > $(FLOW)/views_netlist.log 2>&1 \
	  || { tail -20 $(FLOW)/views_netlist.log; exit 1; }
	sed -i -e '1i // Generated by make gds (flow/write_views.tcl) from the routed block; do not edit' \
	  -e '1{/^\/\//d}' $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN)_lvs.v
	VIEW=lef ODB=$(RELEASE_RESULTS)/6_final.odb VIEW_LIBS=$(KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  OUT=$(FINAL)/$(DESIGN).lef $(PNR_SCRIPT) flow/write_views.tcl > $(FLOW)/views_lef.log 2>&1
	python3 scripts/lef_keepout.py $(FINAL)/$(DESIGN).lef --size $(KEEPOUT_SIZE)
	sed -i -e '1i # Generated by make gds (flow/write_views.tcl, scripts/lef_keepout.py) from the routed block; do not edit' \
	  -e '1{/^#/d}' $(FINAL)/$(DESIGN).lef
	for pair in $(VIEW_RC); do \
	  corner=$${pair%:*}; \
	  VIEW=spef VIEW_LIBS= DEF=$(RELEASE_RESULTS)/6_final.def VIEW_LEFS="$(IMAGE_LEFS)" \
	    RC_RULES=$(RC_RULES).$${pair#*:}.calibre VIA_LEF=$(VIA_LEF) OUT=$(FINAL)/$(DESIGN)_$$corner.spef \
	    $(EXTRACT_SCRIPT) flow/write_views.tcl > $(FLOW)/views_spef_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW)/views_spef_$$corner.log; exit 1; }; \
	done
	sed '/set_driving_cell/d' $(SDC) > $(FLOW)/views.sdc
	for corner in $(VIEW_CORNERS); do \
	  VIEW=lib VIEW_MODE=func VIEW_NAME=$(DESIGN)_$$corner ODB=$(RELEASE_RESULTS)/6_final.odb SPEF=$(FINAL)/$(DESIGN)_$$corner.spef \
	    VIEW_LIBS="$(KIT)/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" VIEW_SDC=$(FLOW)/views.sdc \
	    DESIGN_NAME=$(DESIGN) OUT=$(FINAL)/$(DESIGN)_$$corner.lib \
	    $(PNR_SCRIPT) flow/write_views.tcl > $(FLOW)/views_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW)/views_$$corner.log; exit 1; }; \
	  sed -i -e '1i /* Generated by make gds (flow/write_views.tcl) from the routed block and its '$$corner' SPEF; do not edit */' \
	    -e '1{/^\/\*.*\*\/$$/d}' $(FINAL)/$(DESIGN)_$$corner.lib; \
	done
	for grade in $(VIEW_GRADES); do for mode in $(VIEW_MODES); do \
	  name=$${grade%:*}; \
	  ACQ_PERIOD_NS=$${grade#*:} VIEW=sdc VIEW_MODE=$$mode ODB=$(RELEASE_RESULTS)/6_final.odb \
	    SPEF=$(FINAL)/$(DESIGN)_tt_025C_1v80.spef VIEW_SDC=$(SDC) \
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
	cp $(FINAL)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(DESIGN)_$(corner).lib) views/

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
	python3 tests/scan/scan_chains.py $(FINAL)/$(DESIGN).v > $(SCAN_DIR)/chains.txt
	$(call run_sim,$(SCAN_DIR)/shift.log,scan_shift_tb,$(SCAN_FILES) $(FINAL)/$(DESIGN).v,$(SIM_NETLIST_OPTIONS) $$(cat $(SCAN_DIR)/chains.txt)) \
	  || { grep "SCAN\|rror" $(SCAN_DIR)/shift.log | head -20; exit 1; }
	grep "^SCAN" $(SCAN_DIR)/shift.log
	grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log
	python3 tests/scan/scan_chains.py $(FINAL)/$(DESIGN).v --cut 1 --copy $(SCAN_DIR)/cut.v > /dev/null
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
# hand-off SPEF). A copy of the constraints with the acquisition clock's root
# cell disabled leaves a tree pin without a slew and must fail.
BALANCE_LIMIT := 0.15
CLOCK_RC      := $(KIT)/platform/sky130hd/setRC.tcl

# clock_report_run ODB PARASITICS MODE CORNER SPEF SDC
clock_report_run = ODB=$(1) REPORT_DEF=$(FINAL)/$(DESIGN).def REPORT_LEFS="$(IMAGE_LEFS)" SPEF=$(5) \
  REPORT_PARASITICS=$(2) REPORT_RC=$(CLOCK_RC) REPORT_MODE=$(3) REPORT_CORNER=$(4) \
  REPORT_SDC=$(6) REPORT_LIBS="$(KIT)/lib/sky130_fd_sc_hd__$(4).lib $(SRAM_LIB)" \
  BALANCE_LIMIT=$(BALANCE_LIMIT) $(PNR_SCRIPT) scripts/clock_report.tcl

# clock_report STAGE ODB PARASITICS
define clock_report
	rm -f $(FLOW)/clock_report_$(1).txt
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  log=$(FLOW)/clock_report_$(1)_$${mode}_$$corner.log; \
	  if [ "$(3)" = spef ]; then spef=$(FINAL)/$(DESIGN)_$$corner.spef; else spef=; fi; \
	  $(call clock_report_run,$(2),$(3),$$mode,$$corner,$$spef,$(SDC)) > $$log 2>&1; status=$$?; \
	  grep "^clock_report" $$log >> $(FLOW)/clock_report_$(1).txt; \
	  if [ $$status -ne 0 ] || ! grep -q "^clock_report $$mode $$corner done" $$log; then \
	    grep "FAIL\|rror" $$log | head; exit 1; fi; \
	done; done
	grep "utilization\|registers\|buffers\|slew" $(FLOW)/clock_report_$(1).txt | grep -v "column"
	sed '$$a set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets acq_clk] -filter "direction == input"]]' \
	  $(SDC) > $(FLOW)/clock_report_$(1)_broken.sdc
	! $(call clock_report_run,$(2),$(3),func,ss_100C_1v60,$(if $(filter spef,$(3)),$(FINAL)/$(DESIGN)_ss_100C_1v60.spef),$(FLOW)/clock_report_$(1)_broken.sdc) \
	  > $(FLOW)/clock_report_$(1)_broken.log 2>&1
	grep "^clock_report func ss_100C_1v60 FAIL acq_clk slew not read at " $(FLOW)/clock_report_$(1)_broken.log
endef

clock-report: $(DONE)/gds
	$(call clock_report,final,,spef)

clock-report-cts: $(DONE)/cts
	$(call clock_report,cts,$(RESULTS)/4_1_cts.odb,placement)

clock-report-grt: $(DONE)/global_route
	$(call clock_report,grt,$(RESULTS)/5_1_grt.odb,global_routing)

# Worst setup and hold slack of each port group in func, for each grade and
# corner, on the final netlist with the corner's SPEF.
port-report: $(DONE)/gds
	rm -f $(FLOW)/port_report.txt
	for grade in $(VIEW_GRADES); do for corner in $(VIEW_CORNERS); do \
	  log=$(FLOW)/port_report_$${grade%:*}_$$corner.log; \
	  ACQ_PERIOD_NS=$${grade#*:} REPORT_GRADE=$${grade%:*} REPORT_CORNER=$$corner REPORT_DESIGN=$(DESIGN) \
	    REPORT_NETLIST=$(FINAL)/$(DESIGN).v REPORT_SPEF=$(FINAL)/$(DESIGN)_$$corner.spef REPORT_SDC=$(SDC) \
	    REPORT_LIBS="$(KIT)/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
	    $(PNR_SCRIPT) scripts/port_report.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  grep -q "^port_report .* done" $$log || { tail -5 $$log; exit 1; }; \
	  grep "^port_report" $$log | grep -v done >> $(FLOW)/port_report.txt; \
	done; done
	cat $(FLOW)/port_report.txt

# The floorplan and scan check, the withdrawn macro and the instances of both
# netlists, on the final views.
CHECK_NETLISTS = python3 scripts/check_netlists.py --def $(FINAL)/$(DESIGN).def \
  $(foreach spice,$(CELL_SPICE),--spice $(spice)) \
  --lef $(KIT)/platform/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF)

check-final: $(DONE)/gds
	python3 scripts/check_floorplan.py --def $(FINAL)/$(DESIGN).def \
	  --floorplan-def $(BASE_RESULTS)/2_floorplan.def --config flow/config.mk \
	  --lef $(KIT)/platform/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF)
	python3 scripts/check_withdrawn.py $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).gds \
	  $(KIT)/platform/sky130hd/lef $(KIT)/sram/lef
	$(CHECK_NETLISTS) --netlist $(FINAL)/$(DESIGN).v --lvs-netlist $(FINAL)/$(DESIGN)_lvs.v
	$(MAKE) --no-print-directory -o $(DONE)/gds check-netlists-selftest

# A hand-off netlist short of one antenna diode, and an LVS netlist with one
# SRAM supply pin open, must each fail.
NETLIST_CHECK_DIR := $(FLOW)/netlist_check
check-netlists-selftest: $(DONE)/gds
	rm -rf $(NETLIST_CHECK_DIR) && mkdir -p $(NETLIST_CHECK_DIR)
	awk '!cut && /^ *sky130_fd_sc_hd__diode_2 .*;$$/ { cut = 1; next } 1' $(FINAL)/$(DESIGN).v \
	  > $(NETLIST_CHECK_DIR)/no_diode.v
	! $(CHECK_NETLISTS) --netlist $(NETLIST_CHECK_DIR)/no_diode.v --lvs-netlist $(FINAL)/$(DESIGN)_lvs.v \
	  > $(NETLIST_CHECK_DIR)/no_diode.log
	grep "^check_netlists: FAIL hand-off sky130_fd_sc_hd__diode_2 " $(NETLIST_CHECK_DIR)/no_diode.log
	sed '0,/\.vccd1(VDD)/s//.vccd1()/' $(FINAL)/$(DESIGN)_lvs.v > $(NETLIST_CHECK_DIR)/open_vccd1.v
	! $(CHECK_NETLISTS) --netlist $(FINAL)/$(DESIGN).v --lvs-netlist $(NETLIST_CHECK_DIR)/open_vccd1.v \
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
MODEL_CHECK = CHECK_DESIGN=$(DESIGN) CHECK_NETLIST=$(FINAL)/$(DESIGN).v CHECK_SDC=$(FLOW)/views.sdc \
  CHECK_BOUND_PS=$(MODEL_BOUND_PS) CHECK_BOUND_PCT=$(MODEL_BOUND_PCT) $(PNR_SCRIPT) scripts/check_models.tcl

# model_side WORK CORNER MODEL_CORNER
define model_side
CHECK_SIDE=model CHECK_WORK=$(1) CHECK_CORNER=$(2) CHECK_TABLE=$(1)/$(2).tsv \
  CHECK_LIBS=$(FINAL)/$(DESIGN)_$(3).lib $(MODEL_CHECK) > $(1)/model_$(2).log 2>&1
endef

# netlist_side WORK CORNER
define netlist_side
CHECK_SIDE=netlist CHECK_WORK=$(1) CHECK_CORNER=$(2) CHECK_TABLE=$(1)/$(2).tsv \
  CHECK_LIBS="$(KIT)/lib/sky130_fd_sc_hd__$(2).lib $(SRAM_LIB)" CHECK_SPEF=$(FINAL)/$(DESIGN)_$(2).spef \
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
# release value. A copy with the ties of bits 0 and 1 merged must fail, and
# so must the unpatched netlist of the rebuilt base. The netlist then reads
# the value in simulation, and a copy with bit 0 moved to the other output of
# its tie cell reads the other metal revision and fails against the release
# value, as does the base's netlist.
REVISION_VALUE := 00000101
REVISION_DIR   := $(FLOW)/revision
REVISION_CHECK  = python3 scripts/check_revision.py --lib $(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  --lib $(SRAM_LIB) --expect 0x$(shell printf '%04x' $$((0x$(REVISION_VALUE))))
REVISION_FILES  = tests/revision/revision_tb.sv $(CELL_MODELS) $(SRAM_MODEL)

check-revision: $(DONE)/gds $(DONE)/base
	rm -rf $(REVISION_DIR) && mkdir -p $(REVISION_DIR)
	$(REVISION_CHECK) --netlist $(FINAL)/$(DESIGN).v
	python3 tests/revision/merge_ties.py $(FINAL)/$(DESIGN).v $(REVISION_DIR)/merged.v
	! $(REVISION_CHECK) --netlist $(REVISION_DIR)/merged.v > $(REVISION_DIR)/merged.log
	grep "^check_revision: FAIL bit 1 has no tie cell" $(REVISION_DIR)/merged.log
	grep "^check_revision: FAIL bit 0 reaches 2 registers" $(REVISION_DIR)/merged.log
	! $(REVISION_CHECK) --netlist $(BASE_FLOW)/final/$(DESIGN).v > $(REVISION_DIR)/base.log
	grep "^check_revision: FAIL value 0x0100 differs from the expected 0x0101" $(REVISION_DIR)/base.log
	$(call run_sim,$(REVISION_DIR)/release.log,revision_tb,$(REVISION_FILES) $(FINAL)/$(DESIGN).v,$(SIM_NETLIST_OPTIONS) +expect=$(REVISION_VALUE)) \
	  || { grep "REVISION\|rror" $(REVISION_DIR)/release.log | head -20; exit 1; }
	grep -x "REVISION PASS 0x$(REVISION_VALUE)" $(REVISION_DIR)/release.log
	python3 tests/revision/move_tie.py $(FINAL)/$(DESIGN).v --bit 0 --out $(REVISION_DIR)/moved.v > $(REVISION_DIR)/moved.txt
	test "$$(cat $(REVISION_DIR)/moved.txt)" = "$$(printf '%08x' $$((0x$(REVISION_VALUE) ^ 1)))"
	$(call run_sim,$(REVISION_DIR)/moved.log,revision_tb,$(REVISION_FILES) $(REVISION_DIR)/moved.v,$(SIM_NETLIST_OPTIONS) +expect=$$(cat $(REVISION_DIR)/moved.txt)) \
	  || { grep "REVISION\|rror" $(REVISION_DIR)/moved.log | head -20; exit 1; }
	grep -x "REVISION PASS 0x$$(cat $(REVISION_DIR)/moved.txt)" $(REVISION_DIR)/moved.log
	! $(call run_sim,$(REVISION_DIR)/moved_old.log,revision_tb,$(REVISION_FILES) $(REVISION_DIR)/moved.v,$(SIM_NETLIST_OPTIONS) +expect=$(REVISION_VALUE))
	grep "^REVISION FAIL" $(REVISION_DIR)/moved_old.log
	! $(call run_sim,$(REVISION_DIR)/base_sim.log,revision_tb,$(REVISION_FILES) $(BASE_FLOW)/final/$(DESIGN).v,$(SIM_NETLIST_OPTIONS) +expect=$(REVISION_VALUE))
	grep "^REVISION FAIL" $(REVISION_DIR)/base_sim.log
	@echo "check-revision: 16 ties read 0x$(REVISION_VALUE), merged ties and the base fail, and bit 0 moved reads 0x$$(cat $(REVISION_DIR)/moved.txt)"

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
SPARE_LIST  := views/$(DESIGN)_spares.txt
SPARE_DIR   := $(FLOW)/spares
SPARE_REPORT = REPORT_LIBS="$(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" REPORT_SDC=$(SDC) $(SPARE_LIMITS) \
  $(PNR_SCRIPT) scripts/spare_report.tcl

spare-report: $(DONE)/gds
	rm -rf $(SPARE_DIR) && mkdir -p $(SPARE_DIR)
	ODB=$(RELEASE_RESULTS)/6_final.odb SPARE_LIST=$(SPARE_DIR)/spares.txt SPARE_CAPTURE=$(SPARE_DIR)/capture.txt \
	  SPARE_TIMING=1 ACQ_PERIOD_NS=10.0 REPORT_SPEF=$(FINAL)/$(DESIGN)_ss_100C_1v60.spef $(SPARE_COST) \
	  $(SPARE_REPORT) > $(SPARE_DIR)/report.log 2>&1; status=$$?; \
	  grep "^spare_report" $(SPARE_DIR)/report.log | grep -v "^spare_report cluster "; \
	  [ $$status -eq 0 ] && grep -q "^spare_report pass" $(SPARE_DIR)/report.log
	cmp $(SPARE_DIR)/spares.txt $(SPARE_LIST)
	ODB=$(RELEASE_RESULTS)/6_final.odb BAD_ODB=$(SPARE_DIR)/broken.odb $(PNR_SCRIPT) scripts/break_spares.tcl > $(SPARE_DIR)/break.log 2>&1
	! ODB=$(SPARE_DIR)/broken.odb $(SPARE_REPORT) > $(SPARE_DIR)/broken.log 2>&1
	grep "^spare_report FAIL cluster 01 has no nand2" $(SPARE_DIR)/broken.log
	grep "^spare_report FAIL spare_c02_inv_0/A is on " $(SPARE_DIR)/broken.log
	grep "^spare_report FAIL capture register g_bank\[0\]\.u_bank_port\.read_data\[0\]" $(SPARE_DIR)/broken.log
	grep "^spare_report FAIL acq_clk register spare_renamed is not in the logic group" $(SPARE_DIR)/broken.log
	@echo "spare-report: the clusters pass, and a broken copy fails"

# The committed hand-off list, taken from the last build.
spare-list: $(DONE)/gds
	mkdir -p $(SPARE_DIR)
	ODB=$(RELEASE_RESULTS)/6_final.odb SPARE_LIST=$(SPARE_LIST) $(SPARE_REPORT) > $(SPARE_DIR)/list.log 2>&1 \
	  || { grep "^spare_report" $(SPARE_DIR)/list.log | tail -5; exit 1; }

# BASE-LAYER DIGEST
# Every instance of release 1.3's layout and the wires of every layer, with
# the versions of the tools, flow scripts and kit views that built it.
# base-digest renews the committed digest from the rebuilt base. check-base
# compares the rebuilt base with it in full, and the release layout on its
# instances and on the held layers. A copy of the base DEF with one cell
# moved by one site, and one with one wire of a net moved by one track, must
# each fail.
base-versions: $(DONE)/base
	$(call write_versions,$(BASE_DIR)/versions.txt,$(BASE_KIT))
	cat $(BASE_DIR)/versions.txt

base-digest: base-versions
	python3 scripts/base_digest.py write --def $(BASE_FLOW)/final/$(DESIGN).def --versions $(BASE_DIR)/versions.txt \
	  --lef $(TECH_LEF) --out $(BASE_DIGEST)

BASE_COMPARE = python3 scripts/base_digest.py compare --versions $(BASE_DIR)/versions.txt --digest $(BASE_DIGEST) \
  --lef $(TECH_LEF)

check-base: base-versions $(DONE)/gds
	$(BASE_COMPARE) --def $(BASE_FLOW)/final/$(DESIGN).def
	$(BASE_COMPARE) --def $(FINAL)/$(DESIGN).def --layers $(HELD_LAYERS)
	awk '/^COMPONENTS/ { inside = 1 } inside && !moved && / PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF - 4) += 460; moved = 1 } \
	  /^END COMPONENTS/ { inside = 0 } 1' $(BASE_FLOW)/final/$(DESIGN).def > $(BASE_DIR)/moved.def
	! $(BASE_COMPARE) --def $(BASE_DIR)/moved.def > $(BASE_DIR)/moved.log
	grep "^base_digest: FAIL" $(BASE_DIR)/moved.log
	grep "^base_digest: build  *class " $(BASE_DIR)/moved.log
	awk '/^NETS/ { inside = 1 } inside && !moved && /^ *NEW met2 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)$$/ { $$4 += 460; moved = 1 } \
	  /^END NETS/ { inside = 0 } 1' $(BASE_FLOW)/final/$(DESIGN).def > $(BASE_DIR)/rerouted.def
	! $(BASE_COMPARE) --def $(BASE_DIR)/rerouted.def > $(BASE_DIR)/rerouted.log
	grep "^base_digest: build  *layer met2 " $(BASE_DIR)/rerouted.log
	@echo "check-base: the rebuilt base equals the digest, the release keeps its instances and held layers, and a moved cell and a moved wire fail"

# DROP COUNT AT GATE LEVEL
# The testbench's saturation run and its REVISION reads on the hand-off
# netlist at both periods. The rebuilt release 1.3 netlist, whose count
# wraps, must fail. The simulator exits 0 on a failed bench, so the log is
# read for the verdict. The bench takes the expected REVISION from the bench
# defines of each grade's design file (ACQ_REVISION), as sign-off's runs do,
# so this check has no value of its own.
SATURATION_DIR   := $(FLOW)/saturation
SATURATION_FILES  = tb/acq_tb_pkg.sv tb/acq_decimator_tb.sv $(CELL_MODELS) $(SRAM_MODEL)
SATURATION_GRADES = design.json:13.333 designs/$(DESIGN)-100.json:10
bench_defines = $$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join("-D%s=%s" % item for item in d["bench"].get("defines", {}).items()))' $(1))

# saturation_run LOG NETLIST PERIOD DESIGN_FILE
define saturation_run
$(call run_sim,$(SATURATION_DIR)/$(1),acq_decimator_tb,$(SATURATION_FILES) $(2),-I tb $(SIM_NETLIST_OPTIONS) $(call bench_defines,$(4)) +test=saturation +period_ns=$(3))
endef

check-saturation: $(DONE)/gds $(DONE)/base
	rm -rf $(SATURATION_DIR) && mkdir -p $(SATURATION_DIR)
	for grade in $(SATURATION_GRADES); do \
	  file=$${grade%:*}; period=$${grade#*:}; \
	  $(call saturation_run,release_$$period.log,$(FINAL)/$(DESIGN).v,$$period,$$file) \
	    || { grep "^ERROR\|^BENCH" $(SATURATION_DIR)/release_$$period.log | head -20; exit 1; }; \
	  grep -qx "BENCH PASS" $(SATURATION_DIR)/release_$$period.log \
	    || { grep "^ERROR\|^BENCH" $(SATURATION_DIR)/release_$$period.log | head -20; exit 1; }; \
	  echo "check-saturation: release netlist at $$period ns: BENCH PASS"; \
	done
	$(call saturation_run,base_10.log,$(BASE_FLOW)/final/$(DESIGN).v,10,designs/$(DESIGN)-100.json) || true
	! grep -qx "BENCH PASS" $(SATURATION_DIR)/base_10.log
	grep -m1 "DROP_COUNT went from 65535 down to 0" $(SATURATION_DIR)/base_10.log
	grep -m1 "REVISION reads 0x00000100, expected 0x00000101" $(SATURATION_DIR)/base_10.log
	@echo "check-saturation: the hand-off netlist passes at both periods, and release 1.3's fails"

# METAL-ONLY REPORT
# Worst setup slack into the 32 drop registers at 10 ns at the slow corner,
# and through the enable that the admission decision drives, on the rebuilt
# base and on the release; then, for each net that the patch changed, its
# driver, loads, wire by layer, load, worst slew and worst antenna ratio.
METAL_REPORT = REPORT_LIBS="$(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" REPORT_SDC=$(SDC) \
  ACQ_PERIOD_NS=10.0 REPORT_ENABLE=$$(grep -m1 "^metal_patch: load enable:" $(METAL_DIR)/patch.log | cut -d" " -f4 | tr -d ,) \
  $(PNR_SCRIPT) scripts/metal_report.tcl

metal-report: $(DONE)/gds $(DONE)/base
	rm -f $(METAL_DIR)/report_*.log
	REPORT_LABEL=base REPORT_ODB=$(BASE_RESULTS)/6_final.odb REPORT_SPEF=$(BASE_FLOW)/final/$(DESIGN)_ss_100C_1v60.spef \
	  REPORT_TABLE=$(METAL_DIR)/report_base.tsv $(METAL_REPORT) > $(METAL_DIR)/report_base.log 2>&1 \
	  || { tail -5 $(METAL_DIR)/report_base.log; exit 1; }
	REPORT_LABEL=release REPORT_ODB=$(RELEASE_RESULTS)/6_final.odb REPORT_SPEF=$(FINAL)/$(DESIGN)_ss_100C_1v60.spef \
	  METAL_NETS=$(METAL_DIR)/nets.txt REPORT_TABLE=$(METAL_DIR)/report_nets.tsv $(METAL_REPORT) > $(METAL_DIR)/report_release.log 2>&1 \
	  || { tail -5 $(METAL_DIR)/report_release.log; exit 1; }
	grep -h "^metal_report" $(METAL_DIR)/report_base.log $(METAL_DIR)/report_release.log
	grep -q "^metal_report release done" $(METAL_DIR)/report_release.log

# MASKS
# The release's GDS against the rebuilt base's, layer by layer after merging:
# every held layer (li1, via3, met4, via4, met5) must be equal, every layer
# of the stack must be in both, and the layers that differ are the masks that
# a foundry would remake. This is the check that holds li1, which sign-off's
# frozen comparison leaves out, since it counts each new contact's li1 pad.
# Copies of the release with one met4 rectangle added, with one li1
# rectangle added that touches no li1 shape, and with met2 taken out must
# each fail. The three copies are compared side by side on 4 threads each.
MASK_DIR     := $(FLOW)/masks
KLAYOUT_PY   ?= $(or $(PYTHON_EXE),python3)
MASK_COMPARE  = $(KLAYOUT_PY) scripts/compare_masks.py --base $(BASE_FLOW)/final/$(DESIGN).gds --top $(DESIGN) \
  --held $(HELD_LAYERS)
MASK_COPY     = $(KLAYOUT_PY) tests/masks/add_shape.py $(FINAL)/$(DESIGN).gds --top $(DESIGN)

check-masks: $(DONE)/gds $(DONE)/base
	rm -rf $(MASK_DIR) && mkdir -p $(MASK_DIR)
	$(MASK_COMPARE) --threads $(THREADS) --release $(FINAL)/$(DESIGN).gds | tee $(MASK_DIR)/release.log
	grep -q "^compare_masks: every held layer is unchanged" $(MASK_DIR)/release.log
	$(MASK_COPY) $(MASK_DIR)/extra_met4.gds --layer 71/20 --box 1200,800,1201,830
	$(MASK_COPY) $(MASK_DIR)/extra_li1.gds --layer 67/20 --box 0.5,0.5,1.5,1.5 --untouched
	$(MASK_COPY) $(MASK_DIR)/no_met2.gds --layer 69/20 --remove
	for copy in extra_met4 extra_li1 no_met2; do \
	  $(MASK_COMPARE) --threads 4 --release $(MASK_DIR)/$$copy.gds > $(MASK_DIR)/$$copy.log 2>&1 & \
	  echo $$! > $(MASK_DIR)/$$copy.pid; \
	done; \
	status=0; \
	for copy in extra_met4 extra_li1 no_met2; do \
	  if wait $$(cat $(MASK_DIR)/$$copy.pid); then echo "check-masks: $$copy passed"; status=1; fi; \
	done; \
	exit $$status
	grep "^compare_masks: met4 differs, 1 shapes" $(MASK_DIR)/extra_met4.log
	grep "^compare_masks: li1 differs, 1 shapes" $(MASK_DIR)/extra_li1.log
	grep "^compare_masks: FAIL 1 held layers differ" $(MASK_DIR)/extra_li1.log
	grep "^compare_masks: FAIL layer met2 (69/20) is missing from $(MASK_DIR)/no_met2.gds" $(MASK_DIR)/no_met2.log
	@echo "check-masks: the held layers equal release 1.3's; copies with a met4 or a li1 rectangle added, or met2 missing, fail"

# SIGN-OFF
# Rebuilds the release from an empty build folder (release 1.3's base from
# its own commit, then the metal-only patch) to GDS, synthesizes and places
# the RTL apart (equivalence and the flow's own self-test), runs the sign-off
# command on both grades and then our own checks. Each check runs even when an
# earlier one failed, and the target fails at the end if any did. The checks
# take the layout as built (-o), so that a source edited during the run does
# not rebuild it under them. The two grades are signed off side by side,
# except with --record, where both write runs/signoff.csv.
SIGNOFF_OUT     := build/signoff_make
SIGNOFF_CONFIGS := signoff/$(DESIGN).toml signoff/$(DESIGN)-100.toml
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=
OWN_CHECKS  := scan-shift xcheck unit-tests clock-report check-final selftest check-models \
               check-revision spare-report check-base check-masks check-saturation metal-report

signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory gds synth place
	failed=""; pids=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config -j $(THREADS) --out $(SIGNOFF_OUT)/$$name $(SIGNOFF_FLAGS) > $(FLOW)/signoff_$$name.log 2>&1 & \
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
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -o $(DONE)/gds -o $(DONE)/place $$check > $(FLOW)/$$check.log 2>&1 \
	    || failed="$$failed $$check"; \
	  tail -3 $(FLOW)/$$check.log; \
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
	rm -rf $(FLOW)/orfs $(STAMPS) $(DONE) $(FINAL) build/base
