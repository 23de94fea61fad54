# the project's own gate-level checks: scan shift through every chain of the placed
# netlist, and the four-state reset check on the RTL and on that netlist

CHECK_NETLIST ?= $(BUILD)/place/$(TOP).v
SCAN_CHAINS ?= $(BUILD)/global_place/scan_chains.tsv
CHECK_RTL ?= rtl/files.f
CHECKS_BUILD ?= $(BUILD)/checks

# Poppy runs a netlist from X with the kit's cell models, paths and timing checks off
NETLIST_SIM_ARGS := -nospecify --timescale 1ns/1ps

# The kit's cell models carry RVT names only. The netlist uses LVT and SLVT cells of the
# same function, so a renamed copy of each model file serves every flavour, the empty
# models of tap and fill cells included.
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := $(filter-out %/dff.v %/empty.v,$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v))
CELL_MODELS := $(CHECKS_BUILD)/cells/cells.f

.PHONY: scan-shift reset-x-check reset-x-check-rtl reset-x-check-netlist

$(CELL_MODELS): $(CELL_MODEL_FILES)
	@test -n "$(CELL_MODEL_FILES)" || (echo "no cell models in $(CELL_MODEL_DIR)"; exit 1)
	mkdir -p $(@D)
	for flavour in L SL; do \
	  for file in $(CELL_MODEL_FILES) $(CELL_MODEL_DIR)/empty.v; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file; done > $(@D)/cells_$$flavour.v; \
	done
	printf -- '-v %s\n' $(@D)/cells_L.v $(@D)/cells_SL.v $(CELL_MODEL_DIR)/empty.v > $@

# chains traced in the netlist against the chain file, then shifted in the simulator;
# both run on copies, since placement may rewrite the netlist meanwhile
scan-shift: $(CELL_MODELS)
	rm -rf $(CHECKS_BUILD)/scan
	mkdir -p $(CHECKS_BUILD)/scan
	cp $(CHECK_NETLIST) $(CHECKS_BUILD)/scan/netlist.v
	cp $(SCAN_CHAINS) $(CHECKS_BUILD)/scan/scan_chains.tsv
	@tclsh scripts/scan_shift.tcl $(CHECKS_BUILD)/scan/netlist.v $(CHECKS_BUILD)/scan/scan_chains.tsv \
	    $(CHECKS_BUILD)/scan/scan_chains.svh > $(CHECKS_BUILD)/scan/trace.log 2>&1; \
	  trace=$$?; cat $(CHECKS_BUILD)/scan/trace.log; \
	  test -f $(CHECKS_BUILD)/scan/scan_chains.svh || exit 1; \
	  $(SIM) $(SIM_ARGS) $(NETLIST_SIM_ARGS) -I $(CHECKS_BUILD)/scan tests/scan/scan_shift_tb.sv $(CHECKS_BUILD)/scan/netlist.v \
	    -f $(CELL_MODELS) -f models/models.f --top scan_shift_tb > $(CHECKS_BUILD)/scan/shift.log 2>&1; \
	  shifted=$$?; grep "scan shift:" $(CHECKS_BUILD)/scan/shift.log || tail -20 $(CHECKS_BUILD)/scan/shift.log; \
	  grep "^ERROR" $(CHECKS_BUILD)/scan/shift.log | grep -v "scan shift:" | head -10; \
	  test $$trace -eq 0 && test $$shifted -eq 0 && grep -q "^scan shift: PASS" $(CHECKS_BUILD)/scan/shift.log

reset-x-check: reset-x-check-rtl reset-x-check-netlist

reset-x-check-rtl:
	mkdir -p $(CHECKS_BUILD)/reset_x_rtl
	@$(SIM) $(SIM_ARGS) -f $(CHECK_RTL) -f models/models.f tests/xcheck/reset_x_tb.sv --top reset_x_tb \
	  > $(CHECKS_BUILD)/reset_x_rtl/sim.log 2>&1; \
	  result=$$?; grep "reset x check:" $(CHECKS_BUILD)/reset_x_rtl/sim.log || tail -20 $(CHECKS_BUILD)/reset_x_rtl/sim.log; \
	  grep "^ERROR" $(CHECKS_BUILD)/reset_x_rtl/sim.log | grep -v "reset x check:" | head -10; \
	  test $$result -eq 0 && grep -q "^reset x check: PASS" $(CHECKS_BUILD)/reset_x_rtl/sim.log

reset-x-check-netlist: $(CELL_MODELS)
	rm -rf $(CHECKS_BUILD)/reset_x_netlist
	mkdir -p $(CHECKS_BUILD)/reset_x_netlist
	cp $(CHECK_NETLIST) $(CHECKS_BUILD)/reset_x_netlist/netlist.v
	@$(SIM) $(SIM_ARGS) $(NETLIST_SIM_ARGS) tests/xcheck/reset_x_tb.sv $(CHECKS_BUILD)/reset_x_netlist/netlist.v \
	  -f $(CELL_MODELS) -f models/models.f --top reset_x_tb > $(CHECKS_BUILD)/reset_x_netlist/sim.log 2>&1; \
	  result=$$?; grep "reset x check:" $(CHECKS_BUILD)/reset_x_netlist/sim.log || tail -20 $(CHECKS_BUILD)/reset_x_netlist/sim.log; \
	  grep "^ERROR" $(CHECKS_BUILD)/reset_x_netlist/sim.log | grep -v "reset x check:" | head -10; \
	  test $$result -eq 0 && grep -q "^reset x check: PASS" $(CHECKS_BUILD)/reset_x_netlist/sim.log
