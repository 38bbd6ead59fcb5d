# ===========================================================================
# equiv.mk  eqcheck of the last layout netlist against the RTL
# ===========================================================================

# The routed netlist, as the final stage writes it
EQUIV_NETLIST ?= $(FLOW_DIR)/final/$(DESIGN_TOP).v
EQUIV_DIR     ?= build/equiv
EQUIV_THREADS ?= 8
EQUIV_WALL_S  ?= 600

export EQUIV_THREADS EQUIV_WALL_S

.PHONY: equiv equiv-broken

# ---------------------------------------------------------------------------
# Layout netlists
# ---------------------------------------------------------------------------

$(FLOW_DIR)/place.v $(FLOW_DIR)/cts.v $(FLOW_DIR)/route.v: $(FLOW_DIR)/%.v: \
    $(FLOW_DIR)/%.odb flow/netlist.tcl flow/libraries.tcl
	mkdir -p $(FLOW_DIR)/logs
	NETLIST_STAGE=$* $(LAYOUT_CMD) flow/netlist.tcl 2>&1 | tee $(FLOW_DIR)/logs/netlist_$*.log
	test -s $@

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQUIV_INPUTS := $(EQUIV_NETLIST) $(SYNTH_DIR)/$(DESIGN_TOP).v design.json $(RTL_FILES) \
                tools/equiv_run.sh tools/equiv_netlist.tcl

equiv: $(EQUIV_INPUTS)
	mkdir -p $(EQUIV_DIR)
	bash tools/equiv_run.sh $(EQUIV_NETLIST) $(EQUIV_DIR)/netlist 2>&1 | tee $(EQUIV_DIR)/netlist.log

# The same check must fail on a copy of the netlist with one AND2 made an
# OR2, and with a verdict of difference, not a refusal or a time-out
equiv-broken: $(EQUIV_INPUTS)
	mkdir -p $(EQUIV_DIR)
	bash tools/equiv_run.sh $(EQUIV_NETLIST) $(EQUIV_DIR)/broken broken 2>&1 | tee $(EQUIV_DIR)/broken.log
