# ===========================================================================
# equiv.mk  eqcheck of the layout netlist and of surviving mutants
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

# ---------------------------------------------------------------------------
# Mutants that change no output
# ---------------------------------------------------------------------------

# The row_ready case differs at the line buffer's own ports, so the target
# fails on it (Verification Plan, section 4.6); the miss stands in
# signoff/pending
MUTANT_DIR     ?= build/mutants
MUTANT_CASES   ?= setup_count row_ready
MUTANT_THREADS ?= $(THREADS)
MUTANT_WALL_S  ?= 900

export MUTANT_THREADS MUTANT_WALL_S

MUTANT_INPUTS := design.json $(RTL_FILES) tools/mutant_equiv.sh tools/mutant_gates.tcl \
                 $(wildcard tools/mutant_hints/*.lec tests/cases/mutants/*/*)

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs: $(MUTANT_INPUTS)
	mkdir -p $(MUTANT_DIR)
	failed=0; \
	for case in $(MUTANT_CASES); do \
	  bash tools/mutant_equiv.sh tests/cases/mutants/$$case $(MUTANT_DIR)/$$case 2>&1 \
	    | tee $(MUTANT_DIR)/$$case.log || failed=1; \
	done; \
	exit $$failed

# Bit 1 of the same increment inverted ends setup early. The check must
# find that difference, not refuse the input or run out of time.
mutant-proofs-bad: $(MUTANT_INPUTS)
	mkdir -p $(MUTANT_DIR)
	bash tools/mutant_equiv.sh tests/cases/mutants/setup_count_bad $(MUTANT_DIR)/setup_count_bad bad 2>&1 \
	  | tee $(MUTANT_DIR)/setup_count_bad.log
