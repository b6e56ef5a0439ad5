# Merge engine top level

TOP_DIR ?= build/merge_engine
TOP_FILES ?= flow/merge_engine.f
TOP_RTL := $(shell sed -e 's/\#.*//' -e '/^[-+]/d' $(TOP_FILES) 2>/dev/null)
TOP_FUNC_SDC := constraints/merge_engine_func.sdc
TOP_SHIFT_SDC := constraints/merge_engine_shift.sdc

# Lane views from make lane-views. Point these elsewhere to run the top
# ahead of the lane.
TOP_LANE_VIEWS ?= $(LANE_DIR)/views
TOP_LANE_LEF ?= $(TOP_LANE_VIEWS)/merge_lane.lef
TOP_LANE_LIB_SS ?= $(TOP_LANE_VIEWS)/merge_lane_ss.lib
TOP_LANE_LIB_TT ?= $(TOP_LANE_VIEWS)/merge_lane_tt.lib
TOP_LANE_LIB_FF ?= $(TOP_LANE_VIEWS)/merge_lane_ff.lib
TOP_VIEWS := views/core_pll.lef views/core_pll_ss.lib $(TOP_LANE_LEF) $(TOP_LANE_LIB_SS)

# From the tree on, every step times the fast corner too
TOP_FAST_VIEWS := views/core_pll_ff.lib $(TOP_LANE_LIB_FF)

# Spine height (um, at least) and the placer's target density. At 100 um
# and 0.45 the placed top has about 25 crossing nets per um of spine at its
# peak, against 37 in T11q, whose global route overflowed there
# (runs/top_spine.rst, scripts/spine_cut.py).
TOP_SPINE_HEIGHT ?= 100
TOP_PLACE_DENSITY ?= 0.45

# Hold repair after the tree may add buffers up to 8% of the cells: at 5%
# it left 800 fast-corner misses after the tree (run T13). Setup repair
# after the tree works on TOP_SETUP_TNS percent of the failing endpoints.
TOP_SETUP_TNS ?= 20
# Setup repair after the tree stops after TOP_SETUP_ITERATIONS iterations,
# at global route after TOP_GRT_SETUP_ITERATIONS, and in the ECO after its
# own ECO_SETUP_ITERATIONS. At global route, T17 reached -51.1 ps after 150
# iterations in about 40 minutes and routed to the best setup at sign-off
# (T17r); 800 took about two hours there.
TOP_SETUP_ITERATIONS ?= 800
TOP_GRT_SETUP_ITERATIONS ?= 150
TOP_ENV := \
  DESIGN=merge_engine \
  BUILD_DIR=$(TOP_DIR) \
  FILE_LIST=$(TOP_FILES) \
  CLOCK_PERIOD=952 \
  BLACKBOXES= \
  MACRO_LIBS='views/core_pll_ss.lib $(TOP_LANE_LIB_SS)' \
  MACRO_LEFS='views/core_pll.lef $(TOP_LANE_LEF)' \
  MACRO_LIBS_SS='views/core_pll_ss.lib $(TOP_LANE_LIB_SS)' \
  MACRO_LIBS_TT='views/core_pll_tt.lib $(TOP_LANE_LIB_TT)' \
  MACRO_LIBS_FF='views/core_pll_ff.lib $(TOP_LANE_LIB_FF)' \
  SDC_FILE=$(TOP_FUNC_SDC) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLOCK_LAYER=M4 \
  SPINE_HEIGHT=$(TOP_SPINE_HEIGHT) PLACE_DENSITY=$(TOP_PLACE_DENSITY) PLACE_ROUTABILITY=1 \
  SCAN_ENABLE=test_scan_enable \
  SCAN_CHAINS='clk_core scan_in[0] scan_out[0] ; clk_core scan_in[1] scan_out[1] ; clk_core scan_in[2] scan_out[2] ; clk_core scan_in[3] scan_out[3] ; clk_ring scan_ring_in scan_ring_out' \
  SCAN_MAX_LENGTH=3000 SCAN_GATE_RUNS=1 \
  SETUP_REPAIR=1 SETUP_REPAIR_TNS=$(TOP_SETUP_TNS) SETUP_REPAIR_SLVT=0 HOLD_REPAIR=1 HOLD_BUFFER_PERCENT=8
TOP_COMMON := flow/common.tcl

# Placement, the tree, global route and the finish of the top run on 8
# threads. T16, whose placement gave the best tree (T17), was placed on 8;
# the release's top, placed on 4, came out 35 ps worse after its tree. The
# steps up to the scan swap keep THREADS, as CI runs them.
TOP_THREADS := 8
TOP_OPENROAD := THREADS=$(TOP_THREADS) openroad -exit -no_init -threads $(TOP_THREADS)
TOP_REPAIR_ENV := SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) TOP_SETUP_ITERATIONS=$(TOP_SETUP_ITERATIONS)
TOP_REPAIR_FILES := flow/repair_top.tcl $(TOP_SHIFT_SDC)
$(TOP_DIR)/%: BUILD := $(TOP_DIR)
runs/merge_engine/%: BUILD := $(TOP_DIR)

.PHONY: top-synth top-floorplan top-pdn top-scan top-gpl top-place top-image top-clean
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-scan: $(TOP_DIR)/3_scan.odb
top-gpl: $(TOP_DIR)/4_gpl.odb
top-place: $(TOP_DIR)/4_place.odb
top-image: runs/merge_engine/place.png

$(TOP_DIR)/1_synth.v: flow/synth.tcl $(TOP_FILES) $(TOP_RTL) views/core_pll_ss.lib $(TOP_LANE_LIB_SS) scripts/cell_count.py
	$(call step,$(TOP_ENV) $(YOSYS) -c flow/synth.tcl,1_synth)
	$(PYTHON) scripts/cell_count.py $(TOP_DIR)/1_synth.json | tee $(TOP_DIR)/reports/cell_count.txt

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v flow/floorplan_top.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call step,$(TOP_ENV) $(OPENROAD) flow/floorplan_top.tcl,2_floorplan)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_floorplan.odb flow/pdn_top.tcl $(TOP_COMMON)
	$(call step,$(TOP_ENV) $(OPENROAD) flow/pdn_top.tcl,3_pdn)

$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/3_pdn.odb flow/scan_swap.tcl $(TOP_COMMON) $(TOP_FUNC_SDC)
	$(call step,$(TOP_ENV) STAGE_IN=3_pdn STAGE_OUT=3_scan $(OPENROAD) flow/scan_swap.tcl,3_scan)

# The global placement step holds CI's checks. The ring chain is then led
# through the lanes, and the port registers are moved into their regions.
$(TOP_DIR)/4_gpl.odb: $(TOP_DIR)/3_scan.odb flow/place.tcl flow/report.tcl flow/scan_ring_top.tcl flow/port_place_top.tcl $(TOP_COMMON) $(TOP_FUNC_SDC)
	$(call step,$(TOP_ENV) STAGE_IN=3_scan STAGE_OUT=4_gpl $(TOP_OPENROAD) flow/place.tcl,4_gpl)
	$(call step,$(TOP_ENV) $(TOP_OPENROAD) flow/scan_ring_top.tcl,4_gpl_ring)
	$(call step,$(TOP_ENV) $(TOP_OPENROAD) flow/port_place_top.tcl,4_gpl_ports)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_gpl.odb flow/place.tcl flow/report.tcl $(TOP_COMMON) $(TOP_FUNC_SDC)
	$(call step,$(TOP_ENV) STAGE_IN=4_gpl STAGE_OUT=4_place $(TOP_OPENROAD) flow/place.tcl,4_place)

runs/merge_engine/place.png: $(TOP_DIR)/4_place.odb flow/report.tcl
	@mkdir -p runs/merge_engine
	$(call step,$(TOP_ENV) IMAGE=$(abspath $@) $(OPENROAD) flow/report.tcl,image)

top-clean:
	rm -rf $(TOP_DIR)

# Interface paths of the placed top
.PHONY: top-ports
top-ports: BUILD := $(TOP_DIR)
top-ports: $(TOP_DIR)/4_place.odb flow/ports_top.tcl
	$(call step,$(TOP_ENV) STAGE_IN=4_place $(OPENROAD) flow/ports_top.tcl,ports)

# Floorplan and scan targets of the placed top
.PHONY: top-check
top-check: $(TOP_DIR)/4_place.odb
	$(TOP_ENV) $(PYTHON) scripts/check_floorplan.py $(TOP_DIR)/4_place.odb

# Clock tree, routing and the final database, with the lane's and the
# PLL's views as macros
.PHONY: top-cts top-grt top-route top-final top-gds
top-cts: $(TOP_DIR)/4_cts.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

# The clock trunk with its taps and the local trees, balanced to the
# lanes' registers, then timing repair
$(TOP_DIR)/4_cts_tree.odb: $(TOP_DIR)/4_place.odb flow/cts_top.tcl flow/corners.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) $(TOP_FAST_VIEWS)
	$(call step,$(TOP_ENV) $(TOP_OPENROAD) flow/cts_top.tcl,4_cts_tree)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts_tree.odb flow/cts_top_repair.tcl flow/corners.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) $(TOP_REPAIR_FILES)
	$(call step,$(TOP_ENV) $(TOP_REPAIR_ENV) $(TOP_OPENROAD) flow/cts_top_repair.tcl,4_cts)

# Setup and hold repair run after the tree, at global route and in the
# ECO, in the func and the shift mode at both corners. The shift SDC goes
# on each of these steps' own command line: as a target-specific variable
# it would reach the tree's step too whenever make built it on the way,
# as the repair settings did in T12, whose first tree went without
# repair.
$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb flow/global_route.tcl flow/corners.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) $(TOP_REPAIR_FILES)
	$(call step,$(TOP_ENV) $(TOP_REPAIR_ENV) TOP_SETUP_ITERATIONS=$(TOP_GRT_SETUP_ITERATIONS) $(TOP_OPENROAD) flow/global_route.tcl,5_1_grt)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb flow/detail_route.tcl $(TOP_COMMON)
	$(call step,$(TOP_ENV) THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/detail_route.tcl,5_2_route)

# Timing ECO on the routed database (TOP_ECO = 0 leaves it out): setup and hold
# repair timed on the extracted wires, and the changed nets routed again
TOP_ECO ?= 1
TOP_ROUTED := $(if $(filter 1,$(TOP_ECO)),5_4_drv,5_2_route)
$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_2_route.odb flow/eco_top.tcl flow/eco_common.tcl flow/corners.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) $(TOP_REPAIR_FILES)
	$(call step,$(TOP_ENV) $(TOP_REPAIR_ENV) THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco_top.tcl,5_3_eco)

# Slew, load and fanout checked on the ECO's new route in both modes, and
# mended where a pin comes within 10% of its limit
$(TOP_DIR)/5_4_drv.odb: $(TOP_DIR)/5_3_eco.odb flow/eco_drv.tcl flow/eco_common.tcl flow/corners.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) $(TOP_REPAIR_FILES)
	$(call step,$(TOP_ENV) $(TOP_REPAIR_ENV) STAGE_IN=5_3_eco STAGE_OUT=5_4_drv THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco_drv.tcl,5_4_drv)

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef &: $(TOP_DIR)/$(TOP_ROUTED).odb flow/finish.tcl flow/corners.tcl $(TOP_COMMON) $(TOP_FUNC_SDC)
	$(call step,$(TOP_ENV) FINAL_INPUT=$(TOP_ROUTED) $(TOP_OPENROAD) flow/finish.tcl,6_final)

# The lane's GDS goes in whole. The PLL is another team's and the SRAMs
# are the kit's abstracts, so their cells stay empty.
TOP_STREAM := $(or $(PYTHON_EXE),$(PYTHON)) flow/stream_gds.py --design merge_engine \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_LANE_LEF) views/core_pll.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --gds $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(LANE_DIR)/6_final.gds \
  --empty core_pll,fakeram_256x128

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(LANE_DIR)/6_final.gds flow/stream_gds.py
	$(call step,$(TOP_STREAM) --def $< --out $@,6_gds)

runs/merge_engine/route.png: $(TOP_DIR)/6_final.def $(LANE_DIR)/6_final.gds flow/stream_gds.py
	@mkdir -p runs/merge_engine
	$(call step,$(TOP_STREAM) --def $< --out $(TOP_DIR)/route_image.gds --image $(abspath $@),route_image)

# Clock report of a built stage (CLOCK_STAGE: 4_cts_tree, 4_cts, 5_1_grt,
# 6_final): insertion spread, trunk arrivals and rule, and the worst paths
# between lanes and spine and at the ports. It builds nothing.
CLOCK_STAGE ?= 4_cts
.PHONY: top-clock
top-clock: BUILD := $(TOP_DIR)
top-clock:
	$(call step,$(TOP_ENV) CLOCK_STAGE=$(CLOCK_STAGE) $(OPENROAD) flow/clock_report_top.tcl,clock_$(CLOCK_STAGE))

# The bumps as the sign-off's power sources, from the grid step
.PHONY: signoff-bumps signoff-bumps-check
signoff-bumps: $(TOP_DIR)/3_pdn.odb
	{ echo "# Generated by flow/pdn_top.tcl (bump_sources.toml of the top's grid step),"; \
	  echo "# copied by make signoff-bumps. Each bump feeds its strap pair at six points."; \
	  echo; cat $(TOP_DIR)/bump_sources.toml; } > signoff/merge_engine.bumps.toml

signoff-bumps-check: $(TOP_DIR)/3_pdn.odb
	tail -n +4 signoff/merge_engine.bumps.toml | cmp - $(TOP_DIR)/bump_sources.toml
