# Merge engine build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 4
YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(THREADS)
PYTHON := python3

export FLOW_HOME PLATFORM_DIR THREADS
export PLACE_SITE := asap7sc7p5t
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R

# Give unchanged sources their recorded times back, so that a fresh
# checkout reuses the stages that build/ already holds
SOURCE_TIMES := $(shell $(PYTHON) scripts/source_times.py build >&2)

# Run one step with its log under the build folder, show its progress lines
# and keep its run time
define step
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "== $(2)"
	@start=$$(date +%s); \
	{ $(1); } 2>&1 | tee $(BUILD)/logs/$(2).log | { grep --line-buffered -E '^(synth|floorplan|check|scan|place|report|views|image|cts|route|final|gds|[A-Z]+-[0-9]+ *:? *Error|Error|ERROR)' || true; }; \
	status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/logs/times.txt; \
	exit $$status
endef

# Lane partition
LANE_DIR ?= build/merge_lane
LANE_FILES ?= flow/merge_lane.f
LANE_RTL := $(wildcard $(shell awk '$$1 == "-y" { print $$2 "/*.sv"; next } /^[^-+\#]/ { print }' $(LANE_FILES) 2>/dev/null))
LANE_FUNC_SDC := constraints/merge_lane_func.sdc
LANE_SHIFT_SDC := constraints/merge_lane_shift.sdc
LANE_ENV := \
  DESIGN=merge_lane \
  BUILD_DIR=$(LANE_DIR) \
  FILE_LIST=$(LANE_FILES) \
  CLOCK_PERIOD=952 \
  BLACKBOXES= \
  MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  MACRO_LEFS= \
  MACRO_LIBS_SS= MACRO_LIBS_TT= MACRO_LIBS_FF= \
  SDC_FILE=$(LANE_FUNC_SDC) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLOCK_LAYER=M4 \
  PLACE_DENSITY=0.62 DIE_AREA_MAX=29700 \
  SCAN_ENABLE=test_scan_enable \
  SCAN_CHAINS='clk_core scan_in[0] scan_out[0] ; clk_core scan_in[1] scan_out[1] ; clk_core scan_in[2] scan_out[2] ; clk_core scan_in[3] scan_out[3] ; clk_ring scan_ring_in scan_ring_out' \
  SCAN_MAX_LENGTH=3000
LANE_COMMON := flow/common.tcl
$(LANE_DIR)/%: BUILD := $(LANE_DIR)
runs/merge_lane/%: BUILD := $(LANE_DIR)

.PHONY: lane-synth lane-floorplan lane-pdn lane-scan lane-gpl lane-place lane-cts lane-grt lane-route lane-final lane-gds
.PHONY: lane-views lane-check lane-image lane-clean
lane-synth: $(LANE_DIR)/1_synth.v
lane-floorplan: $(LANE_DIR)/2_floorplan.odb
lane-pdn: $(LANE_DIR)/3_pdn.odb
lane-scan: $(LANE_DIR)/3_scan.odb
lane-gpl: $(LANE_DIR)/4_gpl.odb
lane-place: $(LANE_DIR)/4_place.odb
lane-cts: $(LANE_DIR)/4_cts.odb
lane-grt: $(LANE_DIR)/5_1_grt.odb
lane-route: $(LANE_DIR)/5_2_route.odb
lane-final: $(LANE_DIR)/6_final.odb
lane-gds: $(LANE_DIR)/6_final.gds
lane-views: $(addprefix $(LANE_DIR)/views/merge_lane,.lef .v .spef _ss.lib _tt.lib _ff.lib)
lane-image: runs/merge_lane/place.png

$(LANE_DIR)/1_synth.v: flow/synth.tcl $(LANE_FILES) $(LANE_RTL) scripts/cell_count.py
	$(call step,$(LANE_ENV) $(YOSYS) -c flow/synth.tcl,1_synth)
	$(PYTHON) scripts/cell_count.py $(LANE_DIR)/1_synth.json | tee $(LANE_DIR)/reports/cell_count.txt

$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/1_synth.v flow/floorplan_lane.tcl $(LANE_COMMON)
	$(call step,$(LANE_ENV) $(OPENROAD) flow/floorplan_lane.tcl,2_floorplan)

$(LANE_DIR)/3_pdn.odb: $(LANE_DIR)/2_floorplan.odb flow/pdn_lane.tcl $(LANE_COMMON)
	$(call step,$(LANE_ENV) $(OPENROAD) flow/pdn_lane.tcl,3_pdn)

$(LANE_DIR)/3_scan.odb: $(LANE_DIR)/3_pdn.odb flow/scan_swap.tcl $(LANE_COMMON) $(LANE_FUNC_SDC)
	$(call step,$(LANE_ENV) STAGE_IN=3_pdn STAGE_OUT=3_scan $(OPENROAD) flow/scan_swap.tcl,3_scan)

# The global placement step holds CI's checks: constraints, macros and
# supplies
$(LANE_DIR)/4_gpl.odb: $(LANE_DIR)/3_scan.odb flow/place.tcl flow/report.tcl $(LANE_COMMON) $(LANE_FUNC_SDC)
	$(call step,$(LANE_ENV) STAGE_IN=3_scan STAGE_OUT=4_gpl $(OPENROAD) flow/place.tcl,4_gpl)

$(LANE_DIR)/4_place.odb: $(LANE_DIR)/4_gpl.odb flow/place.tcl flow/report.tcl $(LANE_COMMON) $(LANE_FUNC_SDC)
	$(call step,$(LANE_ENV) STAGE_IN=4_gpl STAGE_OUT=4_place $(OPENROAD) flow/place.tcl,4_place)

$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/4_place.odb flow/cts.tcl flow/corners.tcl $(LANE_COMMON) $(LANE_FUNC_SDC)
	$(call step,$(LANE_ENV) $(OPENROAD) flow/cts.tcl,4_cts)

$(LANE_DIR)/5_1_grt.odb: $(LANE_DIR)/4_cts.odb flow/global_route.tcl flow/corners.tcl $(LANE_COMMON) $(LANE_FUNC_SDC)
	$(call step,$(LANE_ENV) $(OPENROAD) flow/global_route.tcl,5_1_grt)

# Detailed routing takes most of the run, so it gets more threads. Its
# result repeats exactly only at the same count.
ROUTE_THREADS := 8
$(LANE_DIR)/5_2_route.odb: $(LANE_DIR)/5_1_grt.odb flow/detail_route.tcl $(LANE_COMMON)
	$(call step,$(LANE_ENV) THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/detail_route.tcl,5_2_route)

# Slew and load repair on the extracted wires, with the changed nets
# routed again
$(LANE_DIR)/5_3_eco.odb: $(LANE_DIR)/5_2_route.odb flow/eco_lane.tcl flow/eco_common.tcl flow/corners.tcl $(LANE_COMMON) $(LANE_FUNC_SDC)
	$(call step,$(LANE_ENV) THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco_lane.tcl,5_3_eco)

# Slew, load and fanout checked on the ECO's new route in both modes, and
# mended where a pin comes within 10% of its limit
$(LANE_DIR)/5_4_drv.odb: $(LANE_DIR)/5_3_eco.odb flow/eco_drv.tcl flow/eco_common.tcl flow/repair_top.tcl flow/corners.tcl $(LANE_COMMON) $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC)
	$(call step,$(LANE_ENV) SHIFT_SDC_FILE=$(LANE_SHIFT_SDC) STAGE_IN=5_3_eco STAGE_OUT=5_4_drv THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco_drv.tcl,5_4_drv)

# The final step writes the database, its DEF, the netlist and the SPEF
$(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.spef &: $(LANE_DIR)/5_4_drv.odb flow/finish.tcl flow/corners.tcl $(LANE_COMMON) $(LANE_FUNC_SDC)
	$(call step,$(LANE_ENV) FINAL_INPUT=5_4_drv $(OPENROAD) flow/finish.tcl,6_final)

LANE_STREAM := $(or $(PYTHON_EXE),$(PYTHON)) flow/stream_gds.py --design merge_lane \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --gds $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  --empty fakeram_256x128

$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final.def flow/stream_gds.py
	$(call step,$(LANE_STREAM) --def $< --out $@,6_gds)

# Picture of the routed lane for runs/
runs/merge_lane/route.png: $(LANE_DIR)/6_final.def flow/stream_gds.py
	$(call step,$(LANE_STREAM) --def $< --out $(LANE_DIR)/route_image.gds --image $(abspath $@),route_image)

# Views for the top, each from the routed lane. Every Liberty corner is
# written in a session of its own.
$(LANE_DIR)/views/merge_lane.lef: $(LANE_DIR)/6_final.odb flow/lane_views.tcl $(LANE_COMMON)
	$(call step,$(LANE_ENV) VIEW=lef $(OPENROAD) flow/lane_views.tcl,views_lef)

$(LANE_DIR)/views/merge_lane.v: $(LANE_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(LANE_DIR)/views/merge_lane.spef: $(LANE_DIR)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(LANE_DIR)/views/merge_lane_%.lib: $(LANE_DIR)/6_final.odb $(LANE_DIR)/views/merge_lane.spef flow/lane_views.tcl $(LANE_COMMON) $(LANE_FUNC_SDC)
	$(call step,$(LANE_ENV) VIEW=$* $(OPENROAD) flow/lane_views.tcl,views_$*)

# Views of the placed lane, with ideal clocks, so that the top and CI can
# run ahead of the lane's routing
LANE_PLACED_VIEWS := $(LANE_DIR)/views_placed
.PHONY: lane-views-placed
lane-views-placed: $(addprefix $(LANE_PLACED_VIEWS)/merge_lane,.lef _ss.lib _tt.lib _ff.lib)

$(LANE_PLACED_VIEWS)/merge_lane.lef: $(LANE_DIR)/4_place.odb flow/lane_views.tcl $(LANE_COMMON)
	$(call step,$(LANE_ENV) STAGE_IN=4_place VIEWS_DIR=$(LANE_PLACED_VIEWS) VIEW=lef $(OPENROAD) flow/lane_views.tcl,views_placed_lef)

$(LANE_PLACED_VIEWS)/merge_lane_%.lib: $(LANE_DIR)/4_place.odb flow/lane_views.tcl $(LANE_COMMON) $(LANE_FUNC_SDC)
	$(call step,$(LANE_ENV) STAGE_IN=4_place VIEWS_DIR=$(LANE_PLACED_VIEWS) VIEW=$* $(OPENROAD) flow/lane_views.tcl,views_placed_$*)

lane-check: $(LANE_DIR)/4_place.odb
	$(LANE_ENV) $(PYTHON) scripts/check_floorplan.py $(LANE_DIR)/4_place.odb

runs/merge_lane/place.png: $(LANE_DIR)/4_place.odb
	$(call step,$(LANE_ENV) IMAGE=$@ $(OPENROAD) flow/report.tcl,image)

lane-clean:
	rm -rf $(LANE_DIR)

.PHONY: help
help:
	@echo "make lane-synth lane-floorplan lane-pdn lane-scan lane-gpl lane-place"
	@echo "     lane-cts lane-grt lane-route lane-final lane-gds lane-views"
	@echo "     lane-check lane-image lane-clean"
	@echo "make ci (the test command), top-synth ... top-place"

-include flow/top.mk

# Project checks that the sign-off command does not make. The scan shift
# runs on the routed netlists by default, SCAN_STAGE=4_place for earlier.
SCAN_STAGE ?= 6_final
.PHONY: scan-shift-lane scan-shift-top four-state
scan-shift-lane: $(LANE_DIR)/$(SCAN_STAGE).odb
	$(PYTHON) scripts/scan_shift.py --level merge_lane --odb $< --build build/scan_shift/merge_lane

scan-shift-top: $(TOP_DIR)/$(SCAN_STAGE).odb $(LANE_DIR)/$(SCAN_STAGE).odb
	$(PYTHON) scripts/scan_shift.py --level merge_engine --odb $< --lane-odb $(LANE_DIR)/$(SCAN_STAGE).odb \
	  --build build/scan_shift/merge_engine

four-state:
	$(PYTHON) scripts/four_state.py --build build/four_state

.PHONY: history-loop history-write multicycle
history-loop:
	$(PYTHON) scripts/history_loop.py --build build/history_loop

history-write:
	$(PYTHON) scripts/history_write.py --build build/history_write

# The functional SDC's two-cycle paths, checked in every bench test
multicycle:
	$(PYTHON) scripts/multicycle_paths.py --build build/multicycle

-include flow/signoff.mk
-include flow/views.mk

# The whole sign-off: both levels to GDS with the lane's views and the
# hand-off views, the sign-off command at each level, then the project's
# own checks. The lane's sign-off runs beside the top's build. Every part
# runs, and any miss fails the target at the end.
.PHONY: signoff signoff-lane
signoff:
	$(MAKE) lane-gds lane-views
	$(MAKE) -j2 top-gds signoff-lane
	$(MAKE) views
	@status=0; \
	echo "== sign-off of merge_lane: $$(cat $(SIGNOFF_DIR)/merge_lane.status)"; \
	grep -qx passed $(SIGNOFF_DIR)/merge_lane.status || status=1; \
	echo "== sign-off of merge_engine"; \
	$(SIGNOFF) signoff/merge_engine.toml --out $(SIGNOFF_DIR)/merge_engine || status=1; \
	for check in scan-shift-lane scan-shift-top four-state history-loop history-write multicycle lane-check top-check signoff-bumps-check pin-orders-check project-checks; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Sign-off of the lane, with its outcome kept for the target above
signoff-lane:
	@mkdir -p $(SIGNOFF_DIR)
	@echo "== sign-off of merge_lane"
	@if $(SIGNOFF) signoff/merge_lane.toml --out $(SIGNOFF_DIR)/merge_lane > $(SIGNOFF_DIR)/merge_lane.log 2>&1; \
	then echo passed; else echo "failed, see $(SIGNOFF_DIR)/merge_lane.log"; fi > $(SIGNOFF_DIR)/merge_lane.status
	@tail -n 3 $(SIGNOFF_DIR)/merge_lane.log

# Checks of every landing, run as parts side by side. CI_THREADS is the
# share of the machine that CI may take: each flow step takes THREADS, and
# the two levels' sign-off runs of the bench split the rest.
SIGNOFF := signoff run
CI_DIR := build/ci
CI_LOGS := $(CI_DIR)/logs
CI_THREADS ?= 12
CI_CORES := $(shell echo $$(( ($(CI_THREADS) - $(THREADS)) / 2 )))
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_PARTS := model history function-lane function-engine lane-gpl early-lane lane-place lane-check lane-views \
  top-synth early-engine top-scan

# Run one part with its output in its own log, keep its time, and show the
# end of the log when it fails
define ci_part
	@mkdir -p $(CI_LOGS)
	@echo "ci: $(1) started"
	@start=$$(date +%s); \
	{ $(2); } > $(CI_LOGS)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ]; then \
	  echo "$(1) FAILED $$seconds s" >> $(CI_LOGS)/times.txt; \
	  echo "ci: $(1) FAILED after $$seconds s, the end of $(CI_LOGS)/$(1).log:"; \
	  tail -n 40 $(CI_LOGS)/$(1).log | sed 's/^/    /'; \
	  exit 1; \
	fi; \
	echo "$(1) passed $$seconds s" >> $(CI_LOGS)/times.txt; \
	echo "ci: $(1) passed in $$seconds s"
endef

# Run every part, each once its inputs are built, and go on past a failed
# part so that all the others still report. Any failure fails CI.
.PHONY: ci
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@echo "ci: $(words $(CI_PARTS)) parts in $(CI_THREADS) threads, logs in $(CI_LOGS)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) ci-model ci-history ci-function ci-early ci-lane-check; \
	status=$$?; \
	echo "ci: part times"; \
	for part in $(CI_PARTS); do \
	  grep -h "^$$part " $(CI_LOGS)/times.txt 2>/dev/null || echo "$$part not run, since a part before it failed"; \
	done | sed 's/^/    /'; \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	if [ $$status -ne 0 ]; then \
	  echo "ci: FAILED"; \
	  exit 1; \
	fi; \
	echo "ci: done"

# Check the model, the pending history write and the multicycle paths
.PHONY: ci-model ci-history
ci-model:
	$(call ci_part,model,OPENBLAS_NUM_THREADS=1 $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py)

ci-history:
	$(call ci_part,history,$(PYTHON) scripts/history_write.py --build $(CI_DIR)/history_write --jobs 2 && \
	  $(PYTHON) scripts/multicycle_paths.py --build $(CI_DIR)/multicycle --jobs 2)

# Run the bench, coverage and mutants of both levels
.PHONY: ci-function ci-function-lane ci-function-engine
ci-function: ci-function-lane ci-function-engine

ci-function-lane:
	$(call ci_part,function-lane,$(SIGNOFF) signoff/merge_lane.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out $(CI_DIR)/merge_lane)

ci-function-engine:
	$(call ci_part,function-engine,$(SIGNOFF) signoff/merge_engine.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out $(CI_DIR)/merge_engine)

# Build the lane through placement and the placed lane's views. Each part
# makes only its own stages, since the parts before it have built the rest.
.PHONY: ci-lane-gpl ci-lane-place ci-lane-check ci-lane-views
ci-lane-gpl:
	$(call ci_part,lane-gpl,$(MAKE) --no-print-directory $(LANE_DIR)/4_gpl.odb)

ci-lane-place: ci-lane-gpl
	$(call ci_part,lane-place,$(MAKE) --no-print-directory $(LANE_DIR)/4_place.odb)

ci-lane-check: ci-lane-place
	$(call ci_part,lane-check,$(MAKE) --no-print-directory lane-check)

ci-lane-views: ci-lane-place
	$(call ci_part,lane-views,$(MAKE) --no-print-directory lane-views-placed)

# Build the top on the placed lane's views, since CI does not route. Its
# floorplan, grid and scan swap run too, with the port regions.
.PHONY: ci-top-synth ci-top-scan
ci-top-synth: ci-lane-views
	$(call ci_part,top-synth,$(MAKE) --no-print-directory top-synth TOP_LANE_VIEWS=$(LANE_PLACED_VIEWS))

ci-top-scan: ci-top-synth
	$(call ci_part,top-scan,$(MAKE) --no-print-directory top-scan TOP_LANE_VIEWS=$(LANE_PLACED_VIEWS))

# Run the early checks on the lane's placed database and the top's netlist
.PHONY: ci-early ci-early-lane ci-early-engine
ci-early: ci-early-lane ci-early-engine ci-top-scan

ci-early-lane: ci-lane-gpl
	$(call ci_part,early-lane,$(SIGNOFF) signoff/merge_lane.toml --early $(LANE_DIR)/4_gpl.odb -j 1 --out $(CI_DIR)/merge_lane.early)

ci-early-engine: ci-top-synth
	$(call ci_part,early-engine,$(SIGNOFF) signoff/merge_engine.toml --early $(TOP_DIR)/1_synth.v -D lane_views=$(LANE_PLACED_VIEWS) -j $(CI_CORES) --out $(CI_DIR)/merge_engine.early)
