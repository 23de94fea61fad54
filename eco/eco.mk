# ECO revisions. Each patches a copy of the sources, resynthesizes that copy for the sign-off's
# equivalence check, and changes the routed database of the revision before it by script:
# ECO 1 the base's, ECO 2 ECO 1's.

ECO_SCRIPTS := eco/eco_start.tcl eco/eco_finish.tcl flow/routed_setup.tcl $(LATE_SCRIPTS)
eco1_PATCHES := eco/eco1.patch
eco1_START := $(FINAL_DB)
eco1_CHAINS := $(BUILD)/global_place/scan_chains.tsv
eco2_PATCHES := eco/eco1.patch eco/eco2.patch
eco2_START := build/$(TOP)_eco1/final/$(TOP).odb
eco2_CHAINS := build/$(TOP)_eco1/final/scan_chains.tsv

.PHONY: eco1 eco2 eco1-signoff eco2-signoff eco1-checks eco2-checks eco1-eqcheck eco2-eqcheck

# $(1) is the revision's name
define eco_rules
$(1)_DIR := build/$(TOP)_$(1)

# the patched sources, with the file list and the design's description pointing at them
$$($(1)_DIR)/design.json: $$($(1)_PATCHES) $$(shell cat $$(RTL_FILES)) design.json eco/relocate.py $$(wildcard model/* tb/* tests/unit/*)
	rm -rf $$($(1)_DIR)/src
	mkdir -p $$($(1)_DIR)/src
	cp -r rtl model tb tests $$($(1)_DIR)/src/
	for patch in $$($(1)_PATCHES); do patch -s -p1 -d $$($(1)_DIR)/src < $$$$patch || exit 1; done
	sed 's|^|$$($(1)_DIR)/src/|' rtl/files.f > $$($(1)_DIR)/src/rtl/files.f
	python3 eco/relocate.py design.json $$($(1)_DIR)/src > $$@

$$($(1)_DIR)/synth/$$(TOP).v: $$($(1)_DIR)/design.json $$(FUNC_SDC) tools/synth.tcl
	mkdir -p $$($(1)_DIR)/synth
	SYNTH_FILES=$$($(1)_DIR)/src/rtl/files.f SYNTH_OUT=$$($(1)_DIR)/synth SYNTH_SDC=$$(FUNC_SDC) SYNTH_THREADS=$$(THREADS) \
	  $$(RUN_SYNTHESIS) > $$($(1)_DIR)/synth/synth.log 2>&1 || (tail -20 $$($(1)_DIR)/synth/synth.log; exit 1)

# the change on the routed database of the revision before
$$($(1)_DIR)/final/$$(TOP).odb: $$($(1)_START) eco/$(1).tcl $$(ECO_SCRIPTS)
	mkdir -p $$($(1)_DIR)/final
	$$(LAYOUT_ENV) ECO_NAME=$(1) ECO_START=$$($(1)_START) ECO_OUT=$$($(1)_DIR)/final ECO_SYNTH_NETLIST=$$(SYNTH_NETLIST) \
	  ECO_CHAINS_IN=$$($(1)_CHAINS) \
	  $$(RUN_LAYOUT) eco/$(1).tcl > $$($(1)_DIR)/final/eco.log 2>&1 || (grep "^eco:" $$($(1)_DIR)/final/eco.log; tail -5 $$($(1)_DIR)/final/eco.log; rm -f $$@; exit 1)
	grep "^eco:" $$($(1)_DIR)/final/eco.log

$$($(1)_DIR)/final/$$(TOP).gds: $$($(1)_DIR)/final/$$(TOP).odb flow/stream_gds.py
	$$(STREAM) $$($(1)_DIR)/final/$$(TOP).def $$@ --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $$(KIT_LEFS) --cells $$(KIT_GDS) --empty 'fake*'

$(1): $$($(1)_DIR)/final/$$(TOP).gds $$($(1)_DIR)/synth/$$(TOP).v

# the sign-off command, then the project's own checks on the changed layout
$(1)-signoff: $(1)
	signoff run signoff/$$(TOP)_$(1).toml -j 8 $$(SIGNOFF_ARGS) 2>&1 | tee $$($(1)_DIR)/signoff.log; test $$$${PIPESTATUS[0]} -eq 0; \
	  verdict=$$$$?; $$(MAKE) $(1)-checks; checks=$$$$?; test $$$$verdict -eq 0 -a $$$$checks -eq 0

# the final netlist against the patched RTL, with the revision's synthesis stages and the base's
# as hints, since the netlist is the base's with the change's cells
$(1)-eqcheck: $$($(1)_DIR)/final/$$(TOP).odb $$($(1)_DIR)/synth/$$(TOP).v
	$$(RUN_EQUIVALENCE) $$($(1)_DIR)/final/$$(TOP).v $$($(1)_DIR)/synth/stages:$$(BUILD)/synth/stages \
	  $$($(1)_DIR)/src/rtl/files.f $$($(1)_DIR)/eqcheck

$(1)-checks: $$($(1)_DIR)/final/$$(TOP).odb
	for corner in slow fast; do \
	  CHECK_DESIGN=$$< CHECK_SDC=$$(FUNC_SDC) CHECK_CORNER=$$$$corner CHECK_SPEF=$$($(1)_DIR)/final/$$(TOP).spef \
	  $$(RUN_LAYOUT) scripts/clock_check.tcl > $$($(1)_DIR)/final/clock_check_$$$$corner.log 2>&1 \
	  || { grep -h "^clock check" $$($(1)_DIR)/final/clock_check_$$$$corner.log; exit 1; }; \
	done
	grep -h "^clock check" $$($(1)_DIR)/final/clock_check_slow.log $$($(1)_DIR)/final/clock_check_fast.log
	$$(MAKE) scan-shift CHECK_NETLIST=$$($(1)_DIR)/final/$$(TOP).v SCAN_CHAINS=$$($(1)_DIR)/final/scan_chains.tsv CHECKS_BUILD=$$($(1)_DIR)/checks
	$$(MAKE) reset-x-check-netlist CHECK_NETLIST=$$($(1)_DIR)/final/$$(TOP).v CHECKS_BUILD=$$($(1)_DIR)/checks
endef

$(foreach eco,eco1 eco2,$(eval $(call eco_rules,$(eco))))

# Metal-only revisions of the compact stepping. ECO 1 binds the change of eco/eco1.tcl to the
# spare islands of the compact derivative with spares, and ECO 2 that of eco/eco2.tcl on ECO 1's
# result (eco/eco_spares.tcl). The patched sources, their synthesis and design description are
# the base revisions' own, since the patches are the same.
SPARES_DIR := build/$(TOP)_compact_spares
compact_eco1_START := $(SPARES_DIR)/final/$(TOP).odb
compact_eco1_CHAINS := $(SPARES_DIR)/global_place/scan_chains.tsv
compact_eco1_BINDINGS :=
compact_eco2_START := build/$(TOP)_compact_eco1/final/$(TOP).odb
compact_eco2_CHAINS := build/$(TOP)_compact_eco1/final/scan_chains.tsv
compact_eco2_BINDINGS := build/$(TOP)_compact_eco1/final/reports/bindings.tsv

.PHONY: compact-eco1 compact-eco2 compact-eco1-signoff compact-eco2-signoff compact-eco1-checks \
  compact-eco2-checks compact-eco1-eqcheck compact-eco2-eqcheck

# $(1) is the change's name
define compact_eco_rules
compact_$(1)_DIR := build/$(TOP)_compact_$(1)

$$(compact_$(1)_DIR)/final/$$(TOP).odb: $$(compact_$(1)_START) eco/$(1).tcl eco/eco_spares.tcl eco/masks.py $$(ECO_SCRIPTS)
	mkdir -p $$(compact_$(1)_DIR)/final
	$$(LAYOUT_ENV) ECO_SPARES=1 ECO_NAME=$(1) ECO_START=$$(compact_$(1)_START) ECO_OUT=$$(compact_$(1)_DIR)/final \
	  ECO_SYNTH_NETLIST=$$(SPARES_DIR)/synth/$$(TOP).v ECO_CHAINS_IN=$$(compact_$(1)_CHAINS) \
	  ECO_BINDINGS_IN=$$(compact_$(1)_BINDINGS) \
	  $$(RUN_LAYOUT) eco/$(1).tcl > $$(compact_$(1)_DIR)/final/eco.log 2>&1 || (grep "^eco:" $$(compact_$(1)_DIR)/final/eco.log; tail -5 $$(compact_$(1)_DIR)/final/eco.log; rm -f $$@; exit 1)
	grep "^eco:" $$(compact_$(1)_DIR)/final/eco.log
	python3 eco/masks.py $$(basename $$(compact_$(1)_START)).def $$(compact_$(1)_DIR)/final/$$(TOP).def \
	  > $$(compact_$(1)_DIR)/final/reports/masks.txt || (rm -f $$@; exit 1)
	cat $$(compact_$(1)_DIR)/final/reports/masks.txt

$$(compact_$(1)_DIR)/final/$$(TOP).gds: $$(compact_$(1)_DIR)/final/$$(TOP).odb flow/stream_gds.py
	$$(STREAM) $$(compact_$(1)_DIR)/final/$$(TOP).def $$@ --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $$(KIT_LEFS) --cells $$(KIT_GDS) --empty 'fake*'

compact-$(1): $$(compact_$(1)_DIR)/final/$$(TOP).gds $$($(1)_DIR)/synth/$$(TOP).v

compact-$(1)-signoff: compact-$(1)
	signoff run signoff/$$(TOP)_compact_$(1).toml -j 8 $$(SIGNOFF_ARGS) 2>&1 | tee $$(compact_$(1)_DIR)/signoff.log; test $$$${PIPESTATUS[0]} -eq 0; \
	  verdict=$$$$?; $$(MAKE) compact-$(1)-checks; checks=$$$$?; test $$$$verdict -eq 0 -a $$$$checks -eq 0

# the final netlist against the patched RTL; the names of the spares that took the change's
# registers are given to the proof from the binding report, and the unused spares are left out
compact-$(1)-eqcheck: $$(compact_$(1)_DIR)/final/$$(TOP).odb $$($(1)_DIR)/synth/$$(TOP).v
	EQUIVALENCE_BINDINGS=$$(compact_$(1)_DIR)/final/reports/bindings.tsv EQUIVALENCE_DROP_SPARES=1 \
	  $$(RUN_EQUIVALENCE) $$(compact_$(1)_DIR)/final/$$(TOP).v $$($(1)_DIR)/synth/stages:$$(SPARES_DIR)/synth/stages \
	  $$($(1)_DIR)/src/rtl/files.f $$(compact_$(1)_DIR)/eqcheck

# the compact derivative's clock check (both modes and corners, 100 ps of clock slew), scan shift
# through every chain and the four-state reset, on the revision's final netlist
compact-$(1)-checks: $$(compact_$(1)_DIR)/final/$$(TOP).odb
	$$(MAKE) CLOCK_CHECK_DB=$$< CLOCK_SLEW_LIMIT_PS=100 clock-check
	$$(MAKE) scan-shift CHECK_NETLIST=$$(compact_$(1)_DIR)/final/$$(TOP).v SCAN_CHAINS=$$(compact_$(1)_DIR)/final/scan_chains.tsv CHECKS_BUILD=$$(compact_$(1)_DIR)/checks
	$$(MAKE) reset-x-check-netlist CHECK_NETLIST=$$(compact_$(1)_DIR)/final/$$(TOP).v CHECKS_BUILD=$$(compact_$(1)_DIR)/checks
endef

$(foreach eco,eco1 eco2,$(eval $(call compact_eco_rules,$(eco))))
