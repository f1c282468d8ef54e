# Bathinda-DMA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
PYTHON_EXE ?= python3
TECH_CORNERS ?= slow fast

# Design to build
# Release 2.1 (bathinda_dma) builds in build/ at the 900 MHz grade, and the
# derivative (bathinda_dma_large) in build/large at 800 MHz. Both come from
# the same RTL files and scripts, which read the top's name from DESIGN_TOP.
DESIGN ?= bathinda_dma
BUILD_ROOT ?= build
ifeq ($(DESIGN),bathinda_dma)
BUILD := $(BUILD_ROOT)
DESIGN_JSON := design.json
LAYOUT_GRADE := 900
GRADES := 900 800
else ifeq ($(DESIGN),bathinda_dma_large)
BUILD := $(BUILD_ROOT)/large
DESIGN_JSON := design_large.json
LAYOUT_GRADE := 800
GRADES := 800
else
$(error DESIGN is bathinda_dma or bathinda_dma_large, not $(DESIGN))
endif
TOP := $(DESIGN)
export DESIGN_TOP := $(TOP)

TECH := $(BUILD)/tech
SYNTH := $(BUILD)/synth
PNR := $(BUILD)/pnr
EQUIVALENCE := $(BUILD)/equivalence
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

# Settings that the stage scripts read
export THREADS TECH_CORNERS
export BUILD_DIR := $(BUILD)
export FLOW_SDC := constraints/flow.sdc

# Release 2.1's layout is built at the 900 MHz grade, the derivative's at 800 MHz
export SPEED_GRADE := $(LAYOUT_GRADE)

# PLACE_SEED gives global placement another draw (see flow/global_place.tcl)
export PLACE_SEED ?=

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES := $(wildcard rtl/*.svh)
SDC_FILES := $(filter-out constraints/capture.sdc,$(wildcard constraints/*.sdc))
TECH_FILES := $(addprefix $(TECH)/,setup.tcl liberty.tcl cells.tcl layers.tcl tracks.tcl)

.DEFAULT_GOAL := place
.PHONY: tech synth floorplan pdn scan gplace stitch place equivalence equivalence-synth early early-synth
.PHONY: cts grt route fill gds views signoff versions clean FORCE

$(BUILD)/%/:
	@mkdir -p $@

# Stamp a stage's inputs by content
# A stage runs again only when the hash of its inputs or settings changes,
# never because a file was touched or rewritten alike. Files in the build
# folder are named relative to it, so that a copied build folder keeps its
# stamps.
# $(call stamp,NAME,INPUT_FILES,SETTINGS)
define stamp
$(STAMPS)/$(1).sha: FORCE $(2) | $(STAMPS)/
	@{ sha256sum $(2) | sed 's|  $(BUILD)/|  BUILD/|'; echo "settings: $(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Make: $(1) has new inputs"; fi
endef

# Design description of the 900 MHz grade
# Sign-off's bench runs at the first clock's period in the design
# description, so the 900 MHz configuration reads a copy of design.json
# whose clk period is 1.111 ns. The copy is committed, and make writes it
# again from design.json whenever that changes.
DESIGN_900 := design_900.json
$(DESIGN_900): design.json scripts/design_grade.py
	python3 scripts/design_grade.py design.json 1.111 $@

# Technology setup
$(eval $(call stamp,tech,$(wildcard tech/*.tcl) tech/fitted_rc.csv,$(FLOW_HOME)))
$(TECH_FILES) &: $(STAMPS)/tech.sha
	tclsh tech/build.tcl $(TECH)

tech: $(TECH_FILES)

# Synthesis
$(eval $(call stamp,synth,$(DESIGN_JSON) $(RTL_FILES) $(RTL_INCLUDES) $(SDC_FILES) tools/synth.tcl $(TECH_FILES),$(SPEED_GRADE)))
$(SYNTH)/$(TOP).v: $(STAMPS)/synth.sha | $(LOGS)/
	$(call synthesize,$(SYNTH),$(FLOW_SDC),$(RTL_FILES)) 2>&1 | tee $(LOGS)/synth.log

synth: $(SYNTH)/$(TOP).v

# Layout stages
# Each script reads the database of the stage before it and writes its own;
# placement also writes the DEF that sign-off reads.
# $(call layout_stage,NAME,SCRIPT,INPUT,OUTPUT)
define layout_stage
$(call stamp,$(1),$(2) $(3) $(SDC_FILES) $(TECH_FILES),$(strip $(TECH_CORNERS) $(SPEED_GRADE) $(PLACE_SEED)))
$(4): $(STAMPS)/$(1).sha | $(PNR)/ $(LOGS)/
	$$(call run_layout,$(2),$(LOGS)/$(1).log)
	@test -f $$@ || { echo "Make: $(2) wrote no $$@" >&2; exit 1; }

$(1): $(4)
endef

FLOORPLAN_DB := $(PNR)/1_floorplan.odb
PDN_DB := $(PNR)/2_pdn.odb
SCAN_DB := $(PNR)/3_scan_swap.odb
GPLACE_DB := $(PNR)/4_gplace.odb
STITCH_DB := $(PNR)/5_stitch.odb
PLACE_DB := $(PNR)/6_place.odb
PLACE_DEF := $(PNR)/6_place.def

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(SYNTH)/$(TOP).v,$(FLOORPLAN_DB)))
$(eval $(call layout_stage,pdn,flow/pdn.tcl,$(FLOORPLAN_DB),$(PDN_DB)))
$(eval $(call layout_stage,scan,flow/scan_swap.tcl,$(PDN_DB),$(SCAN_DB)))
$(eval $(call layout_stage,gplace,flow/global_place.tcl,$(SCAN_DB),$(GPLACE_DB)))
$(eval $(call layout_stage,stitch,flow/scan_stitch.tcl,$(GPLACE_DB) scripts/netlist_walk.tcl,$(STITCH_DB)))
$(eval $(call layout_stage,place,flow/place.tcl,$(STITCH_DB),$(PLACE_DB)))

CTS_DB := $(PNR)/7_cts.odb
GRT_DB := $(PNR)/8_grt.odb
ROUTE_DB := $(PNR)/9_route.odb
FILL_DB := $(PNR)/10_fill.odb
FINAL_DB := $(PNR)/final.odb
FINAL_DEF := $(PNR)/final.def

$(eval $(call layout_stage,cts,flow/cts.tcl,$(PLACE_DB) flow/line_inputs.tcl,$(CTS_DB)))
$(eval $(call layout_stage,grt,flow/global_route.tcl,$(CTS_DB) flow/line_inputs.tcl flow/write_endpoints.tcl,$(GRT_DB)))
$(eval $(call layout_stage,route,flow/detail_route.tcl,$(GRT_DB),$(ROUTE_DB)))
$(eval $(call layout_stage,fill,flow/fill.tcl,$(ROUTE_DB),$(FILL_DB)))

# ECO on the routed database
# It times the filled layout on its own extraction, repairs what misses and
# writes the final database, DEF and netlist.
.PHONY: eco
$(eval $(call layout_stage,eco,flow/eco.tcl,$(FILL_DB),$(FINAL_DB)))
$(FINAL_DEF) $(PNR)/final.v: $(FINAL_DB) ;

# GDS merge
GDS := $(BUILD)/gds/$(TOP).gds
$(eval $(call stamp,gds,$(FINAL_DEF) scripts/setup_lef.py scripts/merge_gds.py,))
$(GDS): $(STAMPS)/gds.sha | $(BUILD)/gds/
	$(PYTHON_EXE) scripts/merge_gds.py --setup $(TECH)/setup.tcl --def $(FINAL_DEF) --out $@

gds: $(GDS)

# Metal-only ECO on the final layout
# ECO_CHANGES names the change list (see flow/metal_eco.tcl), and
# METAL_ECO_BASE the database that it changes. The base goes into the
# stamp's settings by its hash and is not an input of the rule, so that
# make never rebuilds the layout under a metal-only change. The folder is
# emptied first, so that it holds only what this run wrote, and the GDS
# stamp goes with it, so that the GDS is merged again.
METAL_ECO := $(BUILD)/metal_eco
ECO_CHANGES ?=
METAL_ECO_BASE ?= $(FINAL_DB)
METAL_ECO_GDS := $(METAL_ECO)/$(TOP).gds
.PHONY: metal-eco
$(eval $(call stamp,metal_eco,flow/metal_eco.tcl $(ECO_CHANGES) $(SDC_FILES) $(TECH_FILES),$(TECH_CORNERS) $$$$(sha256sum < $(METAL_ECO_BASE))))
$(METAL_ECO)/final.odb: $(STAMPS)/metal_eco.sha | $(METAL_ECO)/ $(LOGS)/
	@test -n "$(ECO_CHANGES)" || { echo "Make: give the change list as ECO_CHANGES" >&2; exit 1; }
	rm -f $(METAL_ECO)/* $(STAMPS)/metal_eco_gds.sha
	ECO_CHANGES=$(ECO_CHANGES) METAL_ECO_BASE=$(METAL_ECO_BASE) METAL_ECO_DIR=$(METAL_ECO) \
	  $(call run_layout,flow/metal_eco.tcl,$(LOGS)/metal_eco.log)
	@test -f $@ || { echo "Make: flow/metal_eco.tcl wrote no $@" >&2; exit 1; }
$(METAL_ECO)/final.def $(METAL_ECO)/final.v: $(METAL_ECO)/final.odb ;

$(eval $(call stamp,metal_eco_gds,$(METAL_ECO)/final.def scripts/setup_lef.py scripts/merge_gds.py,))
$(METAL_ECO_GDS): $(STAMPS)/metal_eco_gds.sha | $(METAL_ECO)/
	$(PYTHON_EXE) scripts/merge_gds.py --setup $(TECH)/setup.tcl --def $(METAL_ECO)/final.def --out $@

metal-eco: $(METAL_ECO_GDS)

# The layout that sign-off and the project's checks judge
LAYOUT := $(PNR)
LAYOUT_DB := $(FINAL_DB)
LAYOUT_CHECKS := TARGET_PNR_DIR=$(LAYOUT)

# Speed grade of the checks
# Release 2.1's layout is built at 900 MHz, and its 800 MHz part is signed
# off on the same layout. GRADE picks the grade whose constraints and
# sign-off run a project check reads. The layout's own grade stays in
# SPEED_GRADE, so that a check at another grade rebuilds no stage. The
# derivative has the 800 MHz grade alone.
GRADE ?= $(LAYOUT_GRADE)
GRADE_ENV := SPEED_GRADE=$(GRADE)
SIGNOFF_NAME_900 := $(TOP)_900
SIGNOFF_NAME_800 := $(TOP)
SIGNOFF_DIR := $(BUILD)/signoff/$(SIGNOFF_NAME_$(GRADE))
LAYOUT_SIGNOFF := $(BUILD)/signoff/$(SIGNOFF_NAME_$(LAYOUT_GRADE))

# The design descriptions that sign-off reads for this design
ifeq ($(DESIGN),bathinda_dma)
DESCRIPTIONS := $(DESIGN_900)
else
DESCRIPTIONS := $(DESIGN_JSON)
endif

# Hand-off views, one grade, corner and step a session
# Each grade's views go into a folder of their own. The func step extracts
# the wires and writes the abstract, the netlist and the func constraints,
# the shift step the shift constraints, the hold step a model whose hold
# arcs leave the input wires out, and the model step the timing model with
# those hold arcs. The abstract, netlist and parasitics are the same in
# both grades.
# The folder is emptied first, so that it holds only what this run wrote.
# VIEWS_PARASITICS names the parasitics folder of a sign-off run, whose SPEF
# the views then carry; make signoff passes its own.
VIEWS_PARASITICS ?=
VIEWS_GRADES ?= $(GRADES)
views: $(LAYOUT_DB) | $(LOGS)/
	rm -rf $(BUILD)/views $(BUILD)/views_work
	for grade in $(VIEWS_GRADES); do \
	  for corner in slow typical fast; do \
	    for step in func shift hold model; do \
	      $(LAYOUT_CHECKS) SPEED_GRADE=$$grade VIEWS_DIR=$(BUILD)/views/$$grade TECH_CORNERS=$$corner VIEWS_STEP=$$step \
	        VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	        $(call run_layout,flow/views.tcl,$(LOGS)/views_$${grade}_$${corner}_$$step.log) || exit 1; \
	    done; \
	  done; \
	done

# Read one grade's hand-off views back
# The abstract against the pin plan, the netlist and parasitics against
# sign-off's timing in each mode and corner, and each timing model against
# the netlist's port slacks. Every check runs, and make fails at the end if
# one of them failed. Run it after make views and a sign-off of the same
# layout at the same grade. Func is timed in OpenSTA and shift in the
# layout tool's timer. OpenSTA passes no clock edge through an integrated
# clock gate whose test enable is held at 1, so in shift the registers
# behind the gates went untimed (its setup slack read 127 ps above
# sign-off's). The layout tool's timer, reading the netlist, gave up to 8 ps
# less credit than sign-off for the clock path that a port path shares with
# the reference register, so func stays in OpenSTA.
VIEWS_CHECK := $(BUILD)/views_check/$(GRADE)
.PHONY: views-check
views-check: export TARGET_PNR_DIR := $(LAYOUT)
views-check: export TARGET_SIGNOFF_DIR := $(SIGNOFF_DIR)
views-check: export VIEWS_DIR := $(BUILD)/views/$(GRADE)
views-check: export VIEWS_CHECK_DIR := $(VIEWS_CHECK)
views-check: export SPEED_GRADE := $(GRADE)
views-check: | $(VIEWS_CHECK)/
	status=0; \
	echo "Views: the $(GRADE) MHz grade's views in $(BUILD)/views/$(GRADE)"; \
	tclsh scripts/check_views_lef.tcl 2>&1 | tee $(VIEWS_CHECK)/lef.log || status=1; \
	for corner in slow typical fast; do \
	  echo "Views: timing the netlist in func mode at the $$corner corner"; \
	  VIEWS_CORNER=$$corner VIEWS_MODE=func sta -no_splash -exit scripts/check_views_timing.tcl \
	    > $(VIEWS_CHECK)/timing_$${corner}_func.log 2>&1 || status=1; \
	  grep -E "^(Views|PASS|FAIL|Error)" $(VIEWS_CHECK)/timing_$${corner}_func.log; \
	  echo "Views: timing the netlist in shift mode at the $$corner corner"; \
	  VIEWS_CORNER=$$corner VIEWS_MODE=shift $(call run_layout,scripts/check_views_timing.tcl,$(VIEWS_CHECK)/timing_$${corner}_shift.log) \
	    > /dev/null 2>&1 || status=1; \
	  grep -E "^(Views|PASS|FAIL|Error)" $(VIEWS_CHECK)/timing_$${corner}_shift.log; \
	  VIEWS_CORNER=$$corner VIEWS_MODE=func VIEWS_PORTS=1 sta -no_splash -exit scripts/check_views_timing.tcl \
	    > $(VIEWS_CHECK)/ports_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|Error)" $(VIEWS_CHECK)/ports_$$corner.log; \
	  VIEWS_CORNER=$$corner sta -no_splash -exit scripts/check_views_liberty.tcl \
	    > $(VIEWS_CHECK)/liberty_$$corner.log 2>&1 || status=1; \
	  grep -E "^(Views|PASS|FAIL|Error|  )" $(VIEWS_CHECK)/liberty_$$corner.log; \
	done; \
	exit $$status

# Whole sign-off of every design
# DESIGNS narrows it to one design while you work. Each design is built,
# then signed off at each of its grades over the same layout and GDS. Then
# every project check runs on the final layout at the layout's grade, and
# those whose figures follow from the constraints (clock slew, gate
# enables, capture and the views) at release 2.1's 800 MHz grade as well.
# The stage margins and the correlation belong to the flow, so they are
# judged at the grade that builds the layout. Add SIGNOFF_ARGS=--record to
# renew runs/signoff.csv. Every part runs, and make fails at the end if one
# failed.
DESIGNS ?= bathinda_dma bathinda_dma_large
SIGNOFF_ARGS ?=
signoff_run = signoff run signoff/$(1).toml -D build_dir=$(BUILD) --out $(BUILD)/signoff/$(1) -j $(THREADS) $(SIGNOFF_ARGS)
.PHONY: signoff-design
signoff:
	status=0; \
	for design in $(DESIGNS); do \
	  $(MAKE) signoff-design DESIGN=$$design || status=1; \
	done; \
	exit $$status

signoff-design: $(GDS) $(DESCRIPTIONS)
	status=0; \
	$(foreach grade,$(GRADES),$(call signoff_run,$(SIGNOFF_NAME_$(grade))) || status=1;) \
	$(MAKE) views VIEWS_PARASITICS=$(LAYOUT_SIGNOFF)/parasitics || status=1; \
	CHECK_LAYOUT=$(FINAL_DEF) $(call run_layout,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan_final.log) || status=1; \
	$(MAKE) -k targets scan-shift views-check census GRADE=$(LAYOUT_GRADE) || status=1; \
	for grade in $(filter-out $(LAYOUT_GRADE),$(GRADES)); do \
	  $(MAKE) -k targets-grade views-check GRADE=$$grade || status=1; \
	done; \
	exit $$status

# Scan shift through every chain of the final netlist
# SCAN_LAYOUT, SCAN_NETLIST and SCAN_EXPECTED name other inputs for a run
# that must fail.
SCAN := $(BUILD)/scan
SCAN_LAYOUT ?= $(LAYOUT_DB)
SCAN_NETLIST ?= $(LAYOUT)/final.v
SCAN_EXPECTED ?= $(SCAN)/chains.txt
# The simulations' testbenches take the derivative's top through a define
SIM_DEFINES := $(if $(filter bathinda_dma_large,$(DESIGN)),$(call sim_define,BATHINDA_DMA_LARGE))

.PHONY: scan-shift
scan-shift: $(LAYOUT_DB) | $(SCAN)/
	SCAN_LAYOUT=$(SCAN_LAYOUT) SCAN_CHAINS=$(SCAN)/chains.txt $(call run_layout,scripts/scan_chains.tcl,$(SCAN)/scan_chains.log)
	tests/scan/run.sh $(SCAN_NETLIST) $(SCAN)
	$(call scan_sim,scan_tb,$(SCAN)/files.f,$(SIM_DEFINES) +chains=$(SCAN_EXPECTED),$(SCAN)/scan_shift.log) || { tail -50 $(SCAN)/scan_shift.log; exit 1; }
	@sed -n '/^Scan:/,$$p' $(SCAN)/scan_shift.log
	@grep -q "^SCAN PASS" $(SCAN)/scan_shift.log

# Equivalence of the synthesized and the placed netlist with the RTL
$(eval $(call stamp,reference,$(DESIGN_JSON) $(RTL_FILES) $(RTL_INCLUDES) tools/reference.tcl $(TECH)/liberty.tcl,))
$(EQUIVALENCE)/reference/$(TOP).v: $(STAMPS)/reference.sha | $(EQUIVALENCE)/reference/ $(LOGS)/
	$(call write_reference,$@,$(RTL_FILES)) 2>&1 | tee $(LOGS)/reference.log

$(eval $(call stamp,place_netlist,$(PLACE_DB) tools/write_netlist.tcl,))
$(PNR)/6_place.v: $(STAMPS)/place_netlist.sha | $(LOGS)/
	$(call write_netlist,$(PLACE_DB),$@,$(LOGS)/place_netlist.log)

equivalence-synth: $(SYNTH)/$(TOP).v $(EQUIVALENCE)/reference/$(TOP).v
	$(call check_equivalence,$(EQUIVALENCE)/synth,$<,$(EQUIVALENCE)/reference/$(TOP).v,$(SYNTH)/stages)

equivalence: $(PNR)/6_place.v $(EQUIVALENCE)/reference/$(TOP).v
	$(call check_equivalence,$(EQUIVALENCE)/place,$<,$(EQUIVALENCE)/reference/$(TOP).v,$(SYNTH)/stages)

# Constraints and taps before routing, on the placed layout or the netlist
early: $(PLACE_DB) $(DESCRIPTIONS)
	signoff run signoff/$(SIGNOFF_NAME_$(GRADE)).toml --early $(PLACE_DEF) --out $(BUILD)/early -j $(THREADS)

early-synth: $(SYNTH)/$(TOP).v $(DESCRIPTIONS)
	signoff run signoff/$(SIGNOFF_NAME_$(GRADE)).toml --early $< --out $(BUILD)/early_sdc -j $(THREADS)

# Targets that sign-off does not measure
# Each check prints PASS, FAIL or SKIP lines; make -k targets runs them all.
# The checks of targets-grade read the constraints and sign-off run of
# GRADE; the others judge the layout and the flow, which builds it at
# 900 MHz.
SIGNOFF_SPEF := $(SIGNOFF_DIR)/parasitics/SS.spef
SIGNOFF_RUN_DIR = $(patsubst %/parasitics/SS.spef,%,$(SIGNOFF_SPEF))
.PHONY: targets targets-grade fit-layer-rc targets-slvt targets-utilization targets-margin-place targets-margin-cts
.PHONY: targets-layer-rc targets-correlation targets-clock-slew targets-capture targets-gate-enables

targets: targets-slvt targets-utilization targets-margin-place targets-margin-cts \
  targets-layer-rc targets-correlation targets-grade

targets-grade: targets-clock-slew targets-capture targets-gate-enables

targets-slvt: $(LAYOUT_DB) | $(LOGS)/
	$(LAYOUT_CHECKS) $(call run_layout,scripts/check_slvt.tcl,$(LOGS)/targets_slvt.log)

targets-utilization: $(FINAL_DB) | $(LOGS)/
	$(call run_layout,scripts/check_utilization.tcl,$(LOGS)/targets_utilization.log)

targets-margin-place: $(FINAL_DB) | $(LOGS)/
	MARGIN_STAGE=place $(call run_layout,scripts/check_margin.tcl,$(LOGS)/targets_margin_place.log)

targets-margin-cts: $(FINAL_DB) | $(LOGS)/
	MARGIN_STAGE=cts $(call run_layout,scripts/check_margin.tcl,$(LOGS)/targets_margin_cts.log)

# The fit of the final layout goes under build/ and is judged against the
# committed fit that the setup takes. To renew the setup's values, run
# make fit-layer-rc FRESH_FIT=tech/fitted_rc.csv and commit the file.
FRESH_FIT ?= $(BUILD)/targets/fitted_rc.csv
fit-layer-rc: $(LAYOUT_DB) $(SIGNOFF_SPEF) | $(LOGS)/ $(BUILD)/targets/
	$(LAYOUT_CHECKS) $(GRADE_ENV) TARGET_SIGNOFF_DIR=$(SIGNOFF_RUN_DIR) FITTED_RC=$(FRESH_FIT) $(call run_layout,scripts/fit_layer_rc.tcl,$(LOGS)/fit_layer_rc.log)

targets-layer-rc: fit-layer-rc
	FITTED_RC=$(FRESH_FIT) tclsh scripts/check_layer_rc.tcl

# SIGNOFF_SPEF can name the SS.spef of another sign-off run, such as one of
# --only slack, and the script then reads that run's folder.
targets-correlation: $(LAYOUT_DB) $(SIGNOFF_SPEF) | $(LOGS)/
	$(LAYOUT_CHECKS) $(GRADE_ENV) TARGET_ENDPOINTS=$(PNR)/8_grt_endpoints.txt TARGET_SIGNOFF_DIR=$(SIGNOFF_RUN_DIR) \
	  $(call run_layout,scripts/check_correlation.tcl,$(LOGS)/targets_correlation.log)

targets-clock-slew: $(LAYOUT_DB) $(SIGNOFF_SPEF) | $(LOGS)/
	status=0; for mode in func shift; do \
	  $(LAYOUT_CHECKS) $(GRADE_ENV) TARGET_SIGNOFF_DIR=$(SIGNOFF_RUN_DIR) CLOCK_SLEW_MODE=$$mode \
	    $(call run_layout,scripts/check_clock_slew.tcl,$(LOGS)/targets_clock_slew_$(GRADE)_$$mode.log) || status=1; \
	done; exit $$status

# Setup and hold of every clock gate's enable, in both modes at three corners
targets-gate-enables: $(LAYOUT_DB) $(SIGNOFF_SPEF) | $(LOGS)/
	status=0; for mode in func shift; do \
	  $(LAYOUT_CHECKS) $(GRADE_ENV) GATE_MODE=$$mode TARGET_SIGNOFF_DIR=$(SIGNOFF_RUN_DIR) \
	    $(call run_layout,scripts/check_gate_enables.tcl,$(LOGS)/targets_gate_enables_$(GRADE)_$$mode.log) || status=1; \
	done; exit $$status

# Reset paths of scan capture, which neither sign-off mode times
targets-capture: $(LAYOUT_DB) $(SIGNOFF_SPEF) | $(LOGS)/
	status=0; for corner in slow typical fast; do \
	  $(LAYOUT_CHECKS) $(GRADE_ENV) CAPTURE_CORNER=$$corner TARGET_SIGNOFF_DIR=$(SIGNOFF_RUN_DIR) \
	    $(call run_layout,scripts/check_capture.tcl,$(LOGS)/targets_capture_$(GRADE)_$$corner.log) || status=1; \
	done; exit $$status

# Cell census of the synthesized netlist and the final layout
# The final layout's classes also get their workload power from the
# sign-off run's power check, which must have read this layout.
CENSUS := $(BUILD)/census
CENSUS_POWER ?= $(LAYOUT_SIGNOFF)/power/instances.tsv
.PHONY: census
census: $(SYNTH)/$(TOP).v $(LAYOUT_DB) | $(CENSUS)/ $(LOGS)/
	CENSUS_INPUT=$(SYNTH)/$(TOP).v CENSUS_OUT=$(CENSUS)/synth.csv $(call run_layout,scripts/census.tcl,$(LOGS)/census_synth.log)
	CENSUS_INPUT=$(LAYOUT_DB) CENSUS_OUT=$(CENSUS)/final.csv CENSUS_POWER=$(CENSUS_POWER) \
	  $(call run_layout,scripts/census.tcl,$(LOGS)/census_final.log)

# Refit the setup's layer R and C to a routed block
# REFIT_PNR names the folder of the block's final and global-route
# databases, and REFIT_SIGNOFF that of its whole sign-off run. The global
# routes are timed on the current setup and correlated with sign-off, the
# fit replaces tech/fitted_rc.csv, the setup is rebuilt from it, and the
# same routes are timed and correlated again on the new values. The first
# correlation only reports, so its miss does not stop the refit. The steps
# call the scripts, not their targets, because those targets would rebuild
# the layout on the new setup first. Every layout stage runs again at the
# next make, since the setup has changed.
REFIT_PNR ?= $(PNR)
REFIT_SIGNOFF ?= $(LAYOUT_SIGNOFF)
REFIT_TARGETS := TARGET_PNR_DIR=$(REFIT_PNR) TARGET_SIGNOFF_DIR=$(REFIT_SIGNOFF)
.PHONY: refit
refit: | $(LOGS)/ $(BUILD)/targets/
	$(REFIT_TARGETS) TARGET_ENDPOINTS=$(BUILD)/targets/refit_endpoints_before.txt \
	  $(call run_layout,scripts/time_global_route.tcl,$(LOGS)/refit_global_route_before.log)
	-$(REFIT_TARGETS) TARGET_ENDPOINTS=$(BUILD)/targets/refit_endpoints_before.txt \
	  $(call run_layout,scripts/check_correlation.tcl,$(LOGS)/refit_correlation_before.log)
	$(REFIT_TARGETS) FITTED_RC=tech/fitted_rc.csv $(call run_layout,scripts/fit_layer_rc.tcl,$(LOGS)/refit_fit.log)
	$(MAKE) tech
	FITTED_RC=tech/fitted_rc.csv tclsh scripts/check_layer_rc.tcl 2>&1 | tee $(LOGS)/refit_layer_rc.log
	$(REFIT_TARGETS) TARGET_ENDPOINTS=$(BUILD)/targets/refit_endpoints.txt \
	  $(call run_layout,scripts/time_global_route.tcl,$(LOGS)/refit_global_route.log)
	$(REFIT_TARGETS) TARGET_ENDPOINTS=$(BUILD)/targets/refit_endpoints.txt \
	  $(call run_layout,scripts/check_correlation.tcl,$(LOGS)/refit_correlation.log)

# Project checks outside sign-off
KIT_SEQUENTIAL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS := $(wildcard rtl/sim/*.sv)

.PHONY: model-check unit bench xcheck function check-floorplan picture ci

model-check:
	python3 model/test_model.py
	python3 model/test_model.py --wrong
	python3 model/gen_expect.py --check
	python3 model/gen_expect.py --check --config bathinda_dma_large

unit:
	tests/unit/datapath/run.sh
	DEPTHS="32 48 64" tests/unit/control/run.sh

bench:
	tb/run.sh

xcheck: | $(LOGS)/
	$(call four_state_sim,xcheck_tb,$(SIM_DEFINES) $(RTL_FILES) $(MACRO_MODELS) $(KIT_SEQUENTIAL_MODEL) tests/xcheck/xcheck_tb.sv,$(LOGS)/xcheck.log) || { tail -20 $(LOGS)/xcheck.log; exit 1; }
	@grep "^XCHECK" $(LOGS)/xcheck.log | tail -5
	@grep -q "^XCHECK PASS" $(LOGS)/xcheck.log

# The function group of one grade's configuration, whose bench runs at that
# grade's period
function: $(DESCRIPTIONS)
	signoff run signoff/$(SIGNOFF_NAME_$(GRADE)).toml --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/function_$(GRADE) -j $(THREADS)

check-floorplan: $(PLACE_DB) | $(LOGS)/
	CHECK_LAYOUT=$(PLACE_DEF) $(call run_layout,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan.log)

# Draw the layout, then reduce it for the run records
# The unit picture colours every standard cell by the unit that it belongs
# to; the layout picture shows the wires of a routed layout by layer.
PICTURE_DEF ?= $(PLACE_DEF)
.PHONY: unit-picture
picture:
	LAYOUT_DEF=$(PICTURE_DEF) LAYOUT_PNG=$(BUILD)/layout.png QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl
	convert $(BUILD)/layout.png -resize 600x -colors 32 -strip PNG8:$(BUILD)/layout_small.png

unit-picture:
	BUILD_DIR=$(BUILD) LAYOUT_DEF=$(PICTURE_DEF) LAYOUT_PNG=$(BUILD)/unit_picture.png \
	  LAYOUT_SMALL_PNG=$(BUILD)/unit_picture_small.png $(PYTHON_EXE) scripts/unit_picture.py
	convert $(BUILD)/unit_picture_small.png +dither -colors 32 -strip PNG8:$(BUILD)/unit_picture_small.png

ci:
	scripts/ci.sh

versions:
	@$(tool_versions)

clean:
	rm -rf $(TECH) $(SYNTH) $(PNR) $(EQUIVALENCE) $(STAMPS) $(LOGS) $(BUILD)/early $(BUILD)/early_sdc
	rm -rf $(BUILD)/gds $(BUILD)/views $(BUILD)/views_work $(BUILD)/views_check $(BUILD)/scan $(BUILD)/targets $(BUILD)/census
	rm -rf $(METAL_ECO)

FORCE:
