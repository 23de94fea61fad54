# einbeck_lzp build and check targets
SHELL := /bin/bash
TOP := einbeck_lzp
BUILD := build/$(TOP)
SIGNOFF_CONFIG := signoff/$(TOP).toml

include tools/sim.mk
-include tools/tools.mk
-include tools/checks.mk
-include flow/flow.mk
-include flow/route.mk
-include eco/eco.mk
-include flow/handoff.mk
-include tests/formal/formal.mk

.PHONY: test ci macro-models model-test unit bench lock signoff signoff-base signoff-checks clean compact compact-signoff power-tables \
  compact-spares compact-spares-signoff compact-eco-signoff

# continuous integration: sources, bench and mutants, then the flow through global placement
test: ci

ci: macro-models model-test unit
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) ci-flow
	$(MAKE) eqcheck
	$(MAKE) early
	$(MAKE) layout-check
	$(MAKE) $(COMPACT) ci-flow early layout-check
	$(MAKE) $(COMPACT_SPARES) ci-flow layout-check

lock:
	signoff lock

# own model tests
macro-models:
	mkdir -p $(BUILD)/sim/macro_models
	$(SIM) $(SIM_ARGS) models/fakeram7_2048x39.v models/fakeram_256x64.v models/fakeregfile_128x64.v \
	  tests/models/macro_models_tb.sv --top macro_models_tb

model-test:
	mkdir -p $(BUILD)/sim/model
	$(SIM) $(SIM_ARGS) -f tests/model/model.f --top lzp_model_tb

# unit benches, and each test of the scheduler's bench
UNIT_BENCHES := lzp_apb_tb lzp_cost_tb lzp_dp_tb lzp_greedy_tb lzp_hist_tb lzp_trace_tb einbeck_lzp_smoke_tb
SCHED_TESTS := steady latency stalls backpressure reset stream_end

unit:
	for bench in $(UNIT_BENCHES); do $(SIM) $(SIM_ARGS) -f tests/unit/$$bench.f --top $$bench || exit 1; done
	$(SIM) $(SIM_ARGS) -f tests/unit/lzp_huff.f --top lzp_huff_tb
	for test in $(SCHED_TESTS); do $(SIM) $(SIM_ARGS) -f tests/unit/lzp_sched_tb.f --top lzp_sched_tb +test=$$test || exit 1; done

# whole sign-off of the base and both ECO revisions: each level's layout to GDS, the sign-off
# command, then the project's own checks; SIGNOFF_ARGS=--record writes the figures to
# runs/signoff.csv. A failing level does not stop the next.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) signoff-base; base=$$?; $(MAKE) eco1-signoff; eco1=$$?; $(MAKE) eco2-signoff; eco2=$$?; \
	  test $$base -eq 0 -a $$eco1 -eq 0 -a $$eco2 -eq 0

signoff-base: gds
	mkdir -p $(BUILD)
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff.log; test $${PIPESTATUS[0]} -eq 0; \
	  verdict=$$?; $(MAKE) signoff-checks; checks=$$?; test $$verdict -eq 0 -a $$checks -eq 0

signoff-checks:
	$(MAKE) clock-check
	$(MAKE) scan-shift CHECK_NETLIST=$(BUILD)/final/$(TOP).v
	$(MAKE) reset-x-check-netlist CHECK_NETLIST=$(BUILD)/final/$(TOP).v
	$(MAKE) layout-check PLACED_STAGE=place

# the compact derivative: the base's netlist in a smaller outline, built in its own folder,
# with its clock nets held to 100 ps of slew
COMPACT := BUILD=build/$(TOP)_compact OUTLINE=compact SIGNOFF_CONFIG=signoff/$(TOP)_compact.toml \
  POWER_SOURCES=flow/power_sources_compact.toml CLOCK_SLEW_LIMIT_PS=100 IMAGE_PREFIX=compact_

compact:
	$(MAKE) $(COMPACT) gds

# the compact derivative with spare islands, the base layers of the stepping that takes ECO 1
# and ECO 2 as metal-only changes
COMPACT_SPARES := BUILD=build/$(TOP)_compact_spares OUTLINE=compact SPARES=1 \
  SIGNOFF_CONFIG=signoff/$(TOP)_compact_spares.toml POWER_SOURCES=flow/power_sources_compact.toml \
  CLOCK_SLEW_LIMIT_PS=100 IMAGE_PREFIX=compact_spares_

compact-spares:
	$(MAKE) $(COMPACT_SPARES) gds

compact-spares-signoff:
	$(MAKE) $(COMPACT_SPARES) signoff-base

# release 1.2: the compact derivative with spares and ECO 1 and ECO 2 on it as metal-only
# changes, each level's layout, the sign-off command and the project's own checks, then the
# proofs of the final netlists against the RTL and the patched RTL. A failing step does not stop
# the next.
compact-eco-signoff:
	$(MAKE) compact-spares-signoff; spares=$$?; \
	  $(MAKE) compact-eco1-signoff; eco1=$$?; $(MAKE) compact-eco2-signoff; eco2=$$?; \
	  $(MAKE) $(COMPACT_SPARES) final-eqcheck; proof=$$?; \
	  $(MAKE) compact-eco1-eqcheck; proof1=$$?; $(MAKE) compact-eco2-eqcheck; proof2=$$?; \
	  echo "compact-eco-signoff: spares $$spares, eco1 $$eco1, eco2 $$eco2, proofs $$proof $$proof1 $$proof2 (0 passes)"; \
	  test $$spares -eq 0 -a $$eco1 -eq 0 -a $$eco2 -eq 0 -a $$proof -eq 0 -a $$proof1 -eq 0 -a $$proof2 -eq 0

compact-signoff:
	$(MAKE) $(COMPACT) signoff-base

# power of each instance in the drop analysis of the last sign-off runs of the base and the
# compact derivative
power-tables:
	{ printf 'Power by instance\n=================\n\n'; \
	  printf 'Written by make power-tables (scripts/instance_power.py) from the last whole sign-off of the\n'; \
	  printf 'base and of the compact derivative in build/signoff/. Each macro draws its own Liberty power at\n'; \
	  printf 'the workload activity plus the power that the limits add to it (power.macro_mw). Figures are\n'; \
	  printf 'estimates, since the memories have typical-only views.\n\n'; \
	  printf 'Base\n----\n\n'; python3 scripts/instance_power.py build/signoff/$(TOP) || exit 1; \
	  printf '\nCompact derivative\n------------------\n\n'; python3 scripts/instance_power.py build/signoff/$(TOP)_compact || exit 1; \
	} > doc/instance_power.rst.new && mv doc/instance_power.rst.new doc/instance_power.rst

clean:
	rm -rf $(BUILD)
