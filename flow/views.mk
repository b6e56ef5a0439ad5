# Hand-off views, pin orders and budgets

# Views of both levels for the SoC, each from its final routed database,
# in a folder of their own under VIEWS_DIR
VIEWS_DIR ?= build/views
VIEWS_LANE := $(VIEWS_DIR)/merge_lane
VIEWS_TOP := $(VIEWS_DIR)/merge_engine
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
$(VIEWS_DIR)/%: BUILD := $(VIEWS_DIR)

# flow/lane_views.tcl takes VIEWS_DIR from its environment, so a folder
# given on the command line must not reach the lane's own view steps
unexport VIEWS_DIR

# The views take each level's final files as they stand, and make does not
# rebuild a level for them, since the hand-off may come from the best
# routed run while the flow has moved on. Build the levels first
# (lane-gds, top-gds). The "/./" keeps these paths apart from the flow's
# own targets.
VIEWS_LANE_FINAL := $(LANE_DIR)/./6_final
VIEWS_TOP_FINAL := $(TOP_DIR)/./6_final

level_views = $(addprefix $(1)/$(2),.gds .lef .v $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

.PHONY: views views-lane views-top
views: views-lane views-top
views-lane: $(call level_views,$(VIEWS_LANE),merge_lane)
views-top: $(call level_views,$(VIEWS_TOP),merge_engine)

# Lane views
VIEWS_LANE_ENV := \
  DESIGN=merge_lane \
  BUILD_DIR=$(VIEWS_DIR) \
  LEVEL_VIEWS=$(VIEWS_LANE) \
  DATABASE=$(LANE_DIR)/6_final.odb \
  MODE_SDC=$(LANE_FUNC_SDC) \
  MACRO_LEFS= \
  MACRO_LIBS_SS= MACRO_LIBS_TT= MACRO_LIBS_FF=

$(VIEWS_LANE)/merge_lane.gds: $(VIEWS_LANE_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_LANE)/merge_lane.v: $(VIEWS_LANE_FINAL).v
	@mkdir -p $(@D)
	cp $< $@

# ASAP7 has one set of extraction rules (rcx_patterns.rules, a single
# density model), so the finish step extracts once and every corner's
# SPEF is that same extraction
$(VIEWS_LANE)/merge_lane_%.spef: $(VIEWS_LANE_FINAL).spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_LANE)/merge_lane_%.sdc: constraints/merge_lane_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_LANE)/merge_lane.lef: $(VIEWS_LANE_FINAL).odb flow/views.tcl $(LANE_COMMON)
	$(call step,$(VIEWS_LANE_ENV) VIEW=lef $(OPENROAD) flow/views.tcl,merge_lane_lef)

$(VIEWS_LANE)/merge_lane_%.lib: $(VIEWS_LANE_FINAL).odb $(VIEWS_LANE)/merge_lane_%.spef flow/views.tcl $(LANE_COMMON) $(LANE_FUNC_SDC)
	$(call step,$(VIEWS_LANE_ENV) VIEW=$* $(OPENROAD) flow/views.tcl,merge_lane_$*)

# Top views. The top's timing model of a corner takes the lane's model
# and the PLL's view of the same corner.
VIEWS_TOP_ENV := \
  DESIGN=merge_engine \
  BUILD_DIR=$(VIEWS_DIR) \
  LEVEL_VIEWS=$(VIEWS_TOP) \
  DATABASE=$(TOP_DIR)/6_final.odb \
  MODE_SDC=$(TOP_FUNC_SDC) \
  MACRO_LEFS= \
  MACRO_LIBS_SS='views/core_pll_ss.lib $(VIEWS_LANE)/merge_lane_ss.lib' \
  MACRO_LIBS_TT='views/core_pll_tt.lib $(VIEWS_LANE)/merge_lane_tt.lib' \
  MACRO_LIBS_FF='views/core_pll_ff.lib $(VIEWS_LANE)/merge_lane_ff.lib'

$(VIEWS_TOP)/merge_engine.gds: $(VIEWS_TOP_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/merge_engine.v: $(VIEWS_TOP_FINAL).v
	@mkdir -p $(@D)
	cp $< $@

# One extraction serves every corner, as for the lane
$(VIEWS_TOP)/merge_engine_%.spef: $(VIEWS_TOP_FINAL).spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/merge_engine_%.sdc: constraints/merge_engine_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/merge_engine.lef: $(VIEWS_TOP_FINAL).odb flow/views.tcl $(TOP_COMMON)
	$(call step,$(VIEWS_TOP_ENV) VIEW=lef $(OPENROAD) flow/views.tcl,merge_engine_lef)

$(VIEWS_TOP)/merge_engine_%.lib: $(VIEWS_TOP_FINAL).odb $(VIEWS_TOP)/merge_engine_%.spef $(VIEWS_LANE)/merge_lane_%.lib \
    views/core_pll_%.lib flow/views.tcl $(TOP_COMMON) $(TOP_FUNC_SDC)
	$(call step,$(VIEWS_TOP_ENV) VIEW=$* $(OPENROAD) flow/views.tcl,merge_engine_$*)

# Pin order of each level from its routed DEF, and a check that the
# committed tables still match it. The pins of the top are placed by its
# floorplan, so any routed top serves.
PIN_ORDER_LANE_DEF ?= $(LANE_DIR)/6_final.def
PIN_ORDER_TOP_DEF ?= $(TOP_DIR)/6_final.def
PIN_ORDER := $(PYTHON) scripts/pin_order.py \
  --def $(PIN_ORDER_LANE_DEF) doc/pins_merge_lane.rst \
  --def $(PIN_ORDER_TOP_DEF) doc/pins_merge_engine.rst
.PHONY: pin-orders pin-orders-check
pin-orders:
	$(PIN_ORDER)

pin-orders-check:
	$(PIN_ORDER) --check

# Port budgets of both levels by mode, with the core clock figures of the
# top's views where they have been written
BUDGET_CLOCKS ?= $(wildcard $(addprefix $(VIEWS_DIR)/reports/merge_engine_,$(addsuffix _clocks.rpt,$(VIEWS_CORNERS))))
BUDGET_TABLE := $(PYTHON) scripts/budget_table.py \
  --level merge_engine rtl/top/merge_engine.sv func=$(TOP_FUNC_SDC) shift=$(TOP_SHIFT_SDC) \
  --level merge_lane rtl/lane/merge_lane.sv func=$(LANE_FUNC_SDC) shift=$(LANE_SHIFT_SDC) \
  $(addprefix --clocks ,$(BUDGET_CLOCKS)) --out doc/budgets.rst
.PHONY: budgets budgets-check
budgets:
	$(BUDGET_TABLE)

budgets-check:
	$(BUDGET_TABLE) --check
