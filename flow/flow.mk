# layout flow: synthesis, floorplan, placement, and the checks of the flow through
# global placement; the programs come from tools/tools.mk

TOP ?= einbeck_lzp
BUILD ?= build/$(TOP)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
RTL_FILES := rtl/files.f
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
PLACED_STAGE ?= global_place
# the base's outline, or the compact derivative's (OUTLINE=compact)
OUTLINE ?= base
POWER_SOURCES ?= flow/power_sources.toml
# spare islands for metal-only changes (SPARES=1; flow/spares.tcl)
SPARES ?= 0
IMAGE_PREFIX ?=
# the scripts that each stage sources, so that a script of a later stage rebuilds only that stage
FLOORPLAN_SCRIPTS := $(addprefix flow/,setup.tcl floorplan.tcl scan_swap.tcl macros.tcl pins.tcl short_rows.tcl power.tcl)
GLOBAL_PLACE_SCRIPTS := $(addprefix flow/,setup.tcl global_place.tcl scan_stitch.tcl sparse.tcl spares.tcl) $(LAYOUT_SETTINGS)
PLACE_SCRIPTS := $(addprefix flow/,setup.tcl place.tcl sparse.tcl reports.tcl) $(LAYOUT_SETTINGS)

export PLATFORM_DIR THREADS
LAYOUT_ENV := BUILD_DIR=$(BUILD) NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) OUTLINE=$(OUTLINE) SPARES=$(SPARES)

.PHONY: synth floorplan global-place place ci-flow eqcheck final-eqcheck early layout-check picture power-sources

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(shell cat $(RTL_FILES) 2>/dev/null) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(BUILD)/synth
	SYNTH_FILES=$(RTL_FILES) SYNTH_OUT=$(BUILD)/synth SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(THREADS) \
	  $(RUN_SYNTHESIS) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	cat $(BUILD)/synth/area.txt

floorplan: $(BUILD)/floorplan/$(TOP).odb

$(BUILD)/floorplan/$(TOP).odb: $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS)
	mkdir -p $(BUILD)/floorplan
	$(LAYOUT_ENV) $(RUN_LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan/floorplan.log; exit 1)

global-place: $(BUILD)/global_place/$(TOP).odb

$(BUILD)/global_place/$(TOP).odb: $(BUILD)/floorplan/$(TOP).odb $(FUNC_SDC) $(GLOBAL_PLACE_SCRIPTS)
	mkdir -p $(BUILD)/global_place
	$(LAYOUT_ENV) $(RUN_LAYOUT) flow/global_place.tcl > $(BUILD)/global_place/global_place.log 2>&1 || (tail -20 $(BUILD)/global_place/global_place.log; exit 1)

place: $(BUILD)/place/$(TOP).odb

$(BUILD)/place/$(TOP).odb: $(BUILD)/global_place/$(TOP).odb $(FUNC_SDC) $(PLACE_SCRIPTS)
	mkdir -p $(BUILD)/place
	$(LAYOUT_ENV) $(RUN_LAYOUT) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || (tail -20 $(BUILD)/place/place.log; exit 1)
	cat $(BUILD)/place/reports/summary.txt $(BUILD)/place/reports/units.txt

# the flow of continuous integration, through global placement, with its checks in both modes
ci-flow: $(BUILD)/global_place/$(TOP).odb
	$(LAYOUT_ENV) MODE=func $(RUN_LAYOUT) flow/ci_checks.tcl > $(BUILD)/global_place/checks_func.log 2>&1 || (grep -h "FAULT\|Error" $(BUILD)/global_place/checks_func.log; exit 1)
	$(LAYOUT_ENV) MODE=shift SDC_FILE=$(SHIFT_SDC) $(RUN_LAYOUT) flow/ci_checks.tcl > $(BUILD)/global_place/checks_shift.log 2>&1 || (grep -h "FAULT\|Error" $(BUILD)/global_place/checks_shift.log; exit 1)
	tail -q -n 1 $(BUILD)/global_place/checks_func.log $(BUILD)/global_place/checks_shift.log

# the last netlist of the flow of continuous integration against the RTL
eqcheck: $(BUILD)/global_place/$(TOP).odb
	$(RUN_EQUIVALENCE) $(BUILD)/global_place/$(TOP).v $(BUILD)/synth/stages $(RTL_FILES) $(BUILD)/eqcheck

# the routed netlist against the RTL, with the synthesis stages as hints; the sign-off's rtl check
# leaves some compare points to random cycles, and this proof covers them all. Unused spares are
# left out of the proof's copy of the netlist.
final-eqcheck: $(BUILD)/final/$(TOP).odb
	EQUIVALENCE_DROP_SPARES=$(SPARES) $(RUN_EQUIVALENCE) $(BUILD)/final/$(TOP).v $(BUILD)/synth/stages $(RTL_FILES) $(BUILD)/final_eqcheck

# constraints and taps of the placed design, by the sign-off command
early: $(BUILD)/$(PLACED_STAGE)/$(TOP).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(PLACED_STAGE)/$(TOP).def

# the placed design against the floorplan and scan targets
layout-check: $(BUILD)/$(PLACED_STAGE)/$(TOP).odb
	CHECK_DESIGN=$(BUILD)/floorplan/$(TOP).odb CHECK_STAGE=floorplan CHECK_OUTLINE=$(OUTLINE) CHECK_SPARES=$(SPARES) $(RUN_LAYOUT) scripts/check_layout.tcl > $(BUILD)/floorplan/layout_check.log 2>&1 || (grep -h "FAULT\|Error" $(BUILD)/floorplan/layout_check.log; exit 1)
	CHECK_DESIGN=$(BUILD)/$(PLACED_STAGE)/$(TOP).odb CHECK_STAGE=placed CHECK_OUTLINE=$(OUTLINE) CHECK_SPARES=$(SPARES) $(RUN_LAYOUT) scripts/check_layout.tcl > $(BUILD)/$(PLACED_STAGE)/layout_check.log 2>&1 || (grep -h "FAULT\|Error" $(BUILD)/$(PLACED_STAGE)/layout_check.log; exit 1)
	grep -h "^layout check" $(BUILD)/floorplan/layout_check.log $(BUILD)/$(PLACED_STAGE)/layout_check.log

# pictures of the placed design, with its macros named, and of the congestion estimate at
# global placement
picture: $(BUILD)/place/$(TOP).odb
	mkdir -p $(BUILD)/images doc/images
	PICTURE_DEF=$(BUILD)/place/$(TOP).def PICTURE_OUT=$(BUILD)/images/placement_large.png PICTURE_WIDTH=800 \
	  PICTURE_LABELS=$(BUILD)/images/macros.mvg $(RUN_PICTURE) flow/picture.tcl
	$(RUN_IMAGE) $(BUILD)/images/placement_large.png -resize 800x -font DejaVu-Sans \
	  -draw "$$(cat $(BUILD)/images/macros.mvg)" $(BUILD)/images/placement.png
	PICTURE_DEF=$(BUILD)/global_place/$(TOP).def PICTURE_CONGESTION=$(BUILD)/images/congestion.png $(RUN_PICTURE) flow/picture.tcl
	python3 flow/unit_picture.py $(BUILD)/place/$(TOP).def $(BUILD)/images/units.png > $(BUILD)/images/units.txt
	for image in placement congestion units; do cp $(BUILD)/images/$$image.png doc/images/$(IMAGE_PREFIX)$$image.png; done

# supply feed points for sign-off, from the built grid
power-sources: $(BUILD)/floorplan/$(TOP).odb
	$(LAYOUT_ENV) SOURCES_OUT=$(POWER_SOURCES) $(RUN_LAYOUT) flow/power_sources.tcl

# the spare islands on the last ECO revision's placement, each marked by how many of its spares
# the changes use (SPARE_REPORTS: the folder of that revision's binding and island reports)
SPARE_REPORTS ?= build/$(TOP)_compact_eco2/final/reports
spare-picture: $(SPARE_REPORTS)/islands.tsv
	mkdir -p $(BUILD)/images doc/images
	PICTURE_DEF=$(SPARE_REPORTS)/../$(TOP).def PICTURE_OUT=$(BUILD)/images/islands_large.png PICTURE_WIDTH=800 \
	  PICTURE_LABELS=$(BUILD)/images/islands_macros.mvg $(RUN_PICTURE) flow/picture.tcl
	python3 flow/spare_picture.py $(SPARE_REPORTS)/islands.tsv $(SPARE_REPORTS)/bindings.tsv \
	  $$(awk '/^DIEAREA/ {print $$7/1000, $$8/1000}' $(SPARE_REPORTS)/../$(TOP).def) 800 > $(BUILD)/images/islands.mvg
	$(RUN_IMAGE) $(BUILD)/images/islands_large.png -resize 800x -font DejaVu-Sans \
	  -draw "$$(cat $(BUILD)/images/islands_macros.mvg)" -draw "$$(cat $(BUILD)/images/islands.mvg)" doc/images/compact_spares_islands.png
