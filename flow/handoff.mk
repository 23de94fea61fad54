# hand-off views of the base, both ECO revisions, the compact derivative and its stepping with
# spares and metal-only ECO revisions, each from its final folder into a folder
# of its own under build/handoff; the programs come from tools/tools.mk

HANDOFF_ROOT := build/handoff
HANDOFF_REVISIONS := base eco1 eco2 compact compact_spares compact_eco1 compact_eco2
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
base_FINAL := $(BUILD)/final
eco1_FINAL := build/$(TOP)_eco1/final
eco2_FINAL := build/$(TOP)_eco2/final
compact_FINAL := build/$(TOP)_compact/final
compact_spares_FINAL := build/$(TOP)_compact_spares/final
compact_eco1_FINAL := build/$(TOP)_compact_eco1/final
compact_eco2_FINAL := build/$(TOP)_compact_eco2/final
HANDOFF_SCRIPTS := flow/corners.tcl flow/handoff_session.tcl $(LAYOUT_SETTINGS)
HANDOFF_LIMITS := signoff/$(TOP).limits.toml
# the feed points of each outline
base_SOURCES := flow/power_sources.toml
eco1_SOURCES := flow/power_sources.toml
eco2_SOURCES := flow/power_sources.toml
compact_SOURCES := flow/power_sources_compact.toml
compact_spares_SOURCES := flow/power_sources_compact.toml
compact_eco1_SOURCES := flow/power_sources_compact.toml
compact_eco2_SOURCES := flow/power_sources_compact.toml
# Switching for the IR drop, in transitions per clock period, on every net that no clock
# drives. Twice the timer's default, it gives the logic more power at the slow corner (23 mW)
# than the sustained workload draws at the typical one (14 mW in sign-off).
HANDOFF_ACTIVITY := 0.2

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# $(1) is the revision's name
define handoff_rules
$(1)_HANDOFF := $(HANDOFF_ROOT)/$(1)
$(1)_LOGS := $(HANDOFF_ROOT)/$(1)/logs
$(1)_ENV := $$(LAYOUT_ENV) HANDOFF_FINAL=$$($(1)_FINAL)
$(1)_VIEWS := $$(addprefix $$($(1)_HANDOFF)/$$(TOP),.odb .def .v .gds .lef) \
  $$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$$(TOP)_$$(corner).spef $$($(1)_HANDOFF)/$$(TOP)_$$(corner).lib) \
  $$(foreach mode,$$(HANDOFF_MODES),$$($(1)_HANDOFF)/$$(TOP)_$$(mode).sdc) \
  $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/reports/timing_$$(mode)_$$(corner).rpt)) \
  $$($(1)_HANDOFF)/reports/congestion.rpt $$($(1)_HANDOFF)/reports/ir_drop.rpt

handoff-$(1): $$($(1)_HANDOFF)/README

# copies of the final layout
$$(addprefix $$($(1)_HANDOFF)/$$(TOP),.odb .def .v): $$($(1)_FINAL)/$$(TOP).odb
	mkdir -p $$($(1)_LOGS)
	cp $$($(1)_FINAL)/$$(@F) $$@

$$($(1)_HANDOFF)/$$(TOP).gds: $$($(1)_FINAL)/$$(TOP).gds
	mkdir -p $$($(1)_LOGS)
	cp $$< $$@

# the SPEF once for each corner, since one set of RC rules serves both
$$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$$(TOP)_$$(corner).spef): $$($(1)_FINAL)/$$(TOP).odb
	mkdir -p $$($(1)_LOGS)
	cp $$($(1)_FINAL)/$$(TOP).spef $$@

# the constraints of each mode, with the port budgets' reference registers of this layout
$$(foreach mode,$$(HANDOFF_MODES),$$($(1)_HANDOFF)/$$(TOP)_$$(mode).sdc): $$($(1)_HANDOFF)/$$(TOP)_%.sdc: constraints/%.sdc \
  $$($(1)_HANDOFF)/$$(TOP)_slow.spef $$($(1)_FINAL)/$$(TOP).odb flow/handoff_sdc.tcl $$(HANDOFF_SCRIPTS)
	mkdir -p $$($(1)_LOGS)
	$$($(1)_ENV) SDC_FILE=$$< CORNERS=slow HANDOFF_SDC_IN=$$< HANDOFF_SDC_OUT=$$@ HANDOFF_SPEF=$$($(1)_HANDOFF)/$$(TOP)_slow.spef \
	  $$(RUN_LAYOUT) flow/handoff_sdc.tcl > $$($(1)_LOGS)/sdc_$$*.log 2>&1 \
	  || { tail -20 $$($(1)_LOGS)/sdc_$$*.log; rm -f $$@; exit 1; }
	grep -h "^handoff" $$($(1)_LOGS)/sdc_$$*.log

# the timing models' constraints, without the driving cell
$$($(1)_LOGS)/views.sdc: $$(FUNC_SDC)
	mkdir -p $$($(1)_LOGS)
	sed '/set_driving_cell/d' $$< > $$@

# abstract and congestion from one session
# and the abstract read back by the LEF reader, then routed into in a scratch top, each in a
# session of its own
$$($(1)_HANDOFF)/$$(TOP).lef $$($(1)_HANDOFF)/reports/congestion.rpt &: $$($(1)_FINAL)/$$(TOP).odb \
  flow/handoff_layout.tcl flow/handoff_lef_check.tcl flow/handoff_top_check.tcl flow/routed_setup.tcl $$(HANDOFF_SCRIPTS)
	mkdir -p $$($(1)_LOGS) $$($(1)_HANDOFF)/reports
	$$($(1)_ENV) HANDOFF_LEF=$$($(1)_HANDOFF)/$$(TOP).lef HANDOFF_ABSTRACT=$$($(1)_LOGS)/abstract.txt \
	  HANDOFF_CONGESTION=$$($(1)_HANDOFF)/reports/congestion.rpt \
	  $$(RUN_LAYOUT) flow/handoff_layout.tcl > $$($(1)_LOGS)/layout.log 2>&1 \
	  || { tail -20 $$($(1)_LOGS)/layout.log; rm -f $$($(1)_HANDOFF)/$$(TOP).lef $$($(1)_HANDOFF)/reports/congestion.rpt; exit 1; }
	grep -h "^handoff" $$($(1)_LOGS)/layout.log
	HANDOFF_LEF=$$($(1)_HANDOFF)/$$(TOP).lef HANDOFF_ABSTRACT=$$($(1)_LOGS)/abstract.txt \
	  $$(RUN_LAYOUT) flow/handoff_lef_check.tcl > $$($(1)_LOGS)/lef_check.log 2>&1 \
	  || { tail -20 $$($(1)_LOGS)/lef_check.log; rm -f $$($(1)_HANDOFF)/$$(TOP).lef $$($(1)_HANDOFF)/reports/congestion.rpt; exit 1; }
	grep -h "^handoff" $$($(1)_LOGS)/lef_check.log
	HANDOFF_LEF=$$($(1)_HANDOFF)/$$(TOP).lef HANDOFF_TOP_WORK=$$($(1)_LOGS)/top \
	  $$(RUN_LAYOUT) flow/handoff_top_check.tcl > $$($(1)_LOGS)/top_check.log 2>&1 \
	  || { tail -20 $$($(1)_LOGS)/top_check.log; rm -f $$($(1)_HANDOFF)/$$(TOP).lef $$($(1)_HANDOFF)/reports/congestion.rpt; exit 1; }
	grep -h "^handoff" $$($(1)_LOGS)/top_check.log

# one timing model for each corner, each in a session of its own
$$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$$(TOP)_$$(corner).lib): $$($(1)_HANDOFF)/$$(TOP)_%.lib: \
  $$($(1)_HANDOFF)/$$(TOP)_%.spef $$($(1)_LOGS)/views.sdc $$($(1)_FINAL)/$$(TOP).odb flow/handoff.tcl $$(HANDOFF_SCRIPTS)
	$$($(1)_ENV) SDC_FILE=$$($(1)_LOGS)/views.sdc CORNERS=$$* HANDOFF_SPEF=$$< HANDOFF_MODEL=$$@ \
	  $$(RUN_LAYOUT) flow/handoff.tcl > $$($(1)_LOGS)/model_$$*.log 2>&1 \
	  || { tail -20 $$($(1)_LOGS)/model_$$*.log; rm -f $$@; exit 1; }
	grep -h "^handoff" $$($(1)_LOGS)/model_$$*.log

# setup and hold of each mode at each corner, one session each
$$($(1)_HANDOFF)/reports/timing_%.rpt: $$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$$(TOP)_$$(corner).spef) \
  $$(foreach mode,$$(HANDOFF_MODES),$$($(1)_HANDOFF)/$$(TOP)_$$(mode).sdc) $$($(1)_FINAL)/$$(TOP).odb flow/handoff_timing.tcl $$(HANDOFF_SCRIPTS)
	mkdir -p $$(@D)
	mode=$$(word 1,$$(subst _, ,$$*)); corner=$$(word 2,$$(subst _, ,$$*)); \
	$$($(1)_ENV) SDC_FILE=$$($(1)_HANDOFF)/$$(TOP)_$$$$mode.sdc CORNERS=$$$$corner HANDOFF_MODE=$$$$mode \
	  HANDOFF_SPEF=$$($(1)_HANDOFF)/$$(TOP)_$$$$corner.spef HANDOFF_REPORT=$$@ \
	  $$(RUN_LAYOUT) flow/handoff_timing.tcl > $$($(1)_LOGS)/timing_$$*.log 2>&1 \
	  || { tail -20 $$($(1)_LOGS)/timing_$$*.log; rm -f $$@; exit 1; }
	grep -h "^handoff" $$($(1)_LOGS)/timing_$$*.log

# static IR drop of both rails at the slow corner
$$($(1)_HANDOFF)/reports/ir_drop.rpt: $$($(1)_HANDOFF)/$$(TOP)_slow.spef $$($(1)_FINAL)/$$(TOP).odb flow/handoff_ir.tcl \
  $$(HANDOFF_LIMITS) $$($(1)_SOURCES) $$(HANDOFF_SCRIPTS)
	mkdir -p $$(@D)
	$$($(1)_ENV) CORNERS=slow HANDOFF_SPEF=$$< HANDOFF_REPORT=$$@ HANDOFF_WORK=$$($(1)_LOGS)/ir \
	  HANDOFF_ACTIVITY=$$(HANDOFF_ACTIVITY) HANDOFF_LIMITS=$$(HANDOFF_LIMITS) HANDOFF_SOURCES=$$($(1)_SOURCES) \
	  $$(RUN_LAYOUT) flow/handoff_ir.tcl > $$($(1)_LOGS)/ir.log 2>&1 \
	  || { tail -20 $$($(1)_LOGS)/ir.log; rm -f $$@; exit 1; }
	grep -h "^handoff" $$($(1)_LOGS)/ir.log

# the list of files with the figures, which also checks that the models differ by corner
$$($(1)_HANDOFF)/README: $$($(1)_VIEWS) flow/handoff_readme.tcl
	HANDOFF_DIR=$$($(1)_HANDOFF) HANDOFF_REVISION=$(1) HANDOFF_FINAL=$$($(1)_FINAL) HANDOFF_ACTIVITY=$$(HANDOFF_ACTIVITY) \
	  $$(RUN_LAYOUT) flow/handoff_readme.tcl > $$($(1)_LOGS)/readme.log 2>&1 \
	  || { tail -20 $$($(1)_LOGS)/readme.log; rm -f $$@; exit 1; }
	ls -l $$($(1)_HANDOFF) $$($(1)_HANDOFF)/reports
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(revision))))
