# layout flow after placement: clock tree, routing, fill and the final database, GDS, and the
# clock check; the programs come from tools/tools.mk and the settings from flow/flow.mk

CTS_DB := $(BUILD)/cts/$(TOP).odb
ROUTE_DB := $(BUILD)/route/$(TOP).odb
FINAL_DB := $(BUILD)/final/$(TOP).odb
FINAL_GDS := $(BUILD)/final/$(TOP).gds
LATE_SCRIPTS := flow/corners.tcl flow/stage_reports.tcl flow/sparse.tcl $(LAYOUT_SETTINGS) $(FUNC_SDC)
STREAM := $(if $(PYTHON_EXE),$(PYTHON_EXE),python3) flow/stream_gds.py
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CLOCK_CHECK_STAGE ?= final
# a clock-slew limit of the derivative's own, tighter than the SDC's
CLOCK_SLEW_LIMIT_PS ?=

.PHONY: cts route final gds clock-check

cts: $(CTS_DB)

$(CTS_DB): $(BUILD)/place/$(TOP).odb flow/cts.tcl $(LATE_SCRIPTS)
	mkdir -p $(BUILD)/cts
	$(LAYOUT_ENV) $(RUN_LAYOUT) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || (tail -20 $(BUILD)/cts/cts.log; exit 1)
	cat $(BUILD)/cts/reports/summary.txt

route: $(ROUTE_DB)

$(ROUTE_DB): $(CTS_DB) flow/route.tcl flow/routed_setup.tcl $(LATE_SCRIPTS)
	mkdir -p $(BUILD)/route
	$(LAYOUT_ENV) $(RUN_LAYOUT) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || (grep -h "^route:" $(BUILD)/route/route.log; tail -5 $(BUILD)/route/route.log; rm -f $@; exit 1)
	grep -h "^route:" $(BUILD)/route/route.log
	cat $(BUILD)/route/reports/router.txt $(BUILD)/route/reports/summary.txt

final: $(FINAL_DB)

$(FINAL_DB): $(ROUTE_DB) flow/finish.tcl $(LATE_SCRIPTS)
	mkdir -p $(BUILD)/final
	$(LAYOUT_ENV) $(RUN_LAYOUT) flow/finish.tcl > $(BUILD)/final/final.log 2>&1 || (tail -20 $(BUILD)/final/final.log; exit 1)
	cat $(BUILD)/final/reports/summary.txt

gds: $(FINAL_GDS)

# the memories have no layout in the kit, so their cells stay empty
$(FINAL_GDS): $(FINAL_DB) flow/stream_gds.py
	$(STREAM) $(BUILD)/final/$(TOP).def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) --cells $(KIT_GDS) --empty 'fake*'

# the tree at the slow corner and its slews at both corners, in both modes, on a stage's database
# with its SPEF; the shift mode's logs carry its name
# (CLOCK_CHECK_DB names another database, such as an ECO revision's)
CLOCK_CHECK_DB ?= $(BUILD)/$(CLOCK_CHECK_STAGE)/$(TOP).odb
clock-check: $(CLOCK_CHECK_DB)
	for corner in slow fast; do for mode in func shift; do \
	  log=$(dir $(CLOCK_CHECK_DB))clock_check_$$([ $$mode = func ] || echo shift_)$$corner.log; \
	  CHECK_DESIGN=$< CHECK_SDC=constraints/$$mode.sdc CHECK_CORNER=$$corner CHECK_MAX_SLEW_PS=$(CLOCK_SLEW_LIMIT_PS) \
	  CHECK_SPEF=$(wildcard $(basename $(CLOCK_CHECK_DB)).spef) \
	  $(RUN_LAYOUT) scripts/clock_check.tcl > $$log 2>&1 || { grep -h "^clock check" $$log; exit 1; }; \
	done; done
	grep -h "^clock check" $(dir $(CLOCK_CHECK_DB))clock_check_*.log
