# ===========================================================================
# handoff.mk  hand-off views of mws_top and their read-back
# ===========================================================================

HANDOFF_DIR      ?= build/handoff
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_DATABASE := $(FINAL_DIR)/$(DESIGN_TOP).odb
HANDOFF_SPEF     := $(FINAL_DIR)/$(DESIGN_TOP).spef
HANDOFF_COMMIT   := $(shell git describe --always --dirty)
HANDOFF_MODES    := func shift
HANDOFF_LOG_DIR  := $(HANDOFF_DIR)/logs
TECH_LEF         := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

HANDOFF_VIEWS    := $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP), \
                      .gds .lef .v _sim.v .spef _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc)

export HANDOFF_COMMIT HANDOFF_DATABASE HANDOFF_SPEF

.PHONY: handoff

handoff: $(HANDOFF_DIR)/MANIFEST

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS) flow/handoff_manifest.py
	$(PYTHON_EXE) flow/handoff_manifest.py --folder $(HANDOFF_DIR) --database $(HANDOFF_DATABASE) \
	    --commit $(HANDOFF_COMMIT)

# ---------------------------------------------------------------------------
# Layout and parasitics
# ---------------------------------------------------------------------------

# Copies, so that the folder holds what was signed off even after a rerun
$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(FINAL_DIR)/$(DESIGN_TOP).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).spef: $(HANDOFF_SPEF)
	mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

$(HANDOFF_WORK)/$(DESIGN_TOP).lef: $(HANDOFF_DATABASE) flow/views.tcl
	mkdir -p $(@D) $(HANDOFF_LOG_DIR)
	VIEW=abstract VIEW_DIR=$(@D) VIEW_DATABASE=$(HANDOFF_DATABASE) \
	    $(LAYOUT_CMD) flow/views.tcl 2>&1 | tee $(HANDOFF_LOG_DIR)/abstract.log
	test -s $@

$(HANDOFF_DIR)/$(DESIGN_TOP).lef: $(HANDOFF_WORK)/$(DESIGN_TOP).lef flow/handoff_lef.py
	$(PYTHON_EXE) flow/handoff_lef.py --raw $< --tech $(TECH_LEF) --out $@ --commit $(HANDOFF_COMMIT) \
	    --clocks core_clk cfg_clk --blocked M1 M2 M3 M4 M5 M6 M7 --supply-layer M7

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP)_sim.v &: $(HANDOFF_DATABASE) flow/views.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOG_DIR)
	VIEW=netlist VIEW_DIR=$(HANDOFF_DIR) VIEW_DATABASE=$(HANDOFF_DATABASE) \
	    $(LAYOUT_CMD) flow/views.tcl 2>&1 | tee $(HANDOFF_LOG_DIR)/netlist.log
	test -s $(HANDOFF_DIR)/$(DESIGN_TOP).v
	test -s $(HANDOFF_DIR)/$(DESIGN_TOP)_sim.v

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------

# One session a corner, as for the flow's own views
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(HANDOFF_DATABASE) $(HANDOFF_SPEF) $(SDC_FILES) flow/views.tcl
	mkdir -p $(@D) $(HANDOFF_LOG_DIR)
	VIEW=$* VIEW_DIR=$(@D) VIEW_DATABASE=$(HANDOFF_DATABASE) VIEW_SPEF=$(HANDOFF_SPEF) \
	    $(LAYOUT_CMD) flow/views.tcl 2>&1 | tee $(HANDOFF_LOG_DIR)/model_$*.log
	test -s $@

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# One session a mode, since a second read_sdc would add to the first
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: $(HANDOFF_DATABASE) $(HANDOFF_SPEF) sdc/$(DESIGN_TOP)_%.sdc \
    $(SDC_FILES) flow/handoff_sdc.tcl flow/handoff_corners.tcl
	mkdir -p $(@D) $(HANDOFF_LOG_DIR)
	HANDOFF_MODE=$* HANDOFF_SDC_SOURCE=sdc/$(DESIGN_TOP)_$*.sdc HANDOFF_SDC=$@ \
	    $(LAYOUT_CMD) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOG_DIR)/sdc_$*.log
	test -s $@

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------

READBACK_DIR     ?= build/handoff_check
READBACK_BAD     := tests/cases/handoff_bad
HANDOFF_LIBS     := $(foreach corner,ss tt ff,$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)

# Settings of each read-back session
READBACK_ENV      = READBACK_DIR=$(READBACK_DIR) TECH_LEF=$(TECH_LEF) HANDOFF_DIR=$(HANDOFF_DIR) \
                    READBACK_NETLIST=$(HANDOFF_DIR)/$(DESIGN_TOP)_sim.v READBACK_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP).spef
ABSTRACT_CHECK    = $(PYTHON_EXE) scripts/handoff_abstract_check.py --db-dump $(READBACK_DIR)/abstract_db.txt \
                    --clocks core_clk cfg_clk --blocked M1 M2 M3 M4 M5 M6 M7 --free M8 M9 --supply-layer M7

# A session passes only where its log ends in a pass, so that a crash or
# a missing file fails too
PASSED            = grep -q '^RESULT PASS'

.PHONY: handoff-readback readback-abstract readback-sdc readback-ports handoff-readback-bad

handoff-readback: readback-abstract readback-sdc readback-ports

# The abstract and the three models around a one-instance wrapper, then the
# abstract against the pins and straps of the database
readback-abstract: $(HANDOFF_DIR)/MANIFEST flow/readback_abstract.tcl flow/readback_database.tcl
	mkdir -p $(READBACK_DIR)
	$(READBACK_ENV) READBACK_LEF=$(HANDOFF_DIR)/$(DESIGN_TOP).lef READBACK_LIB_PREFIX=$(HANDOFF_DIR)/$(DESIGN_TOP) \
	    $(LAYOUT_CMD) flow/readback_abstract.tcl 2>&1 | tee $(READBACK_DIR)/abstract.log
	$(PASSED) $(READBACK_DIR)/abstract.log
	$(READBACK_ENV) $(LAYOUT_CMD) flow/readback_database.tcl 2>&1 | tee $(READBACK_DIR)/database.log
	test -s $(READBACK_DIR)/abstract_db.txt
	$(ABSTRACT_CHECK) --lef-dump $(READBACK_DIR)/abstract_lef.txt --lib-dump $(READBACK_DIR)/abstract_lib.txt \
	    --models $(HANDOFF_LIBS) | tee $(READBACK_DIR)/abstract_check.log

# Each mode's constraints on the final netlist and its parasitics
readback-sdc: $(HANDOFF_DIR)/MANIFEST flow/readback_sdc.tcl
	mkdir -p $(READBACK_DIR)
	for mode in $(HANDOFF_MODES); do \
	    $(READBACK_ENV) READBACK_SDC=$(HANDOFF_DIR)/$(DESIGN_TOP)_$$mode.sdc \
	        $(LAYOUT_CMD) flow/readback_sdc.tcl > $(READBACK_DIR)/sdc_$$mode.log 2>&1 || exit 1; \
	    grep -E '^(PASS|FAIL|FIGURE|RESULT)' $(READBACK_DIR)/sdc_$$mode.log; \
	    $(PASSED) $(READBACK_DIR)/sdc_$$mode.log || exit 1; \
	done

# The SS model's port arcs against flat timing of the same ports
readback-ports: $(HANDOFF_DIR)/MANIFEST flow/readback_ports.tcl flow/handoff_ports.txt scripts/handoff_port_arcs.py
	mkdir -p $(READBACK_DIR)
	$(READBACK_ENV) READBACK_PORTS=flow/handoff_ports.txt \
	    $(LAYOUT_CMD) flow/readback_ports.tcl > $(READBACK_DIR)/ports.log 2>&1
	$(PASSED) $(READBACK_DIR)/ports.log
	$(PYTHON_EXE) scripts/handoff_port_arcs.py --model $(HANDOFF_DIR)/$(DESIGN_TOP)_ss.lib \
	    --flat $(READBACK_DIR)/ports_flat.txt --load 4 --ports flow/handoff_ports.txt \
	    --table $(READBACK_DIR)/port_arcs.rst

# ---------------------------------------------------------------------------
# Read-back on bad views
# ---------------------------------------------------------------------------

# Each read-back must fail on a view with a known fault, and fail on that
# fault. Logs go to files, so that their closing lines are not read as the
# result of this target.
READBACK_BAD_DIR := $(READBACK_DIR)/bad

handoff-readback-bad: $(HANDOFF_DIR)/MANIFEST
	mkdir -p $(READBACK_BAD_DIR)
	sed -f $(READBACK_BAD)/sdc_unmatched.sed $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc > $(READBACK_BAD_DIR)/unmatched.sdc
	! $(READBACK_ENV) READBACK_DIR=$(READBACK_BAD_DIR) READBACK_SDC=$(READBACK_BAD_DIR)/unmatched.sdc \
	    $(LAYOUT_CMD) flow/readback_sdc.tcl > $(READBACK_BAD_DIR)/unmatched.log 2>&1
	grep -q '^FAIL unmatched objects' $(READBACK_BAD_DIR)/unmatched.log
	sed -f $(READBACK_BAD)/sdc_unconstrained.sed $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc > $(READBACK_BAD_DIR)/unconstrained.sdc
	! $(READBACK_ENV) READBACK_DIR=$(READBACK_BAD_DIR) READBACK_SDC=$(READBACK_BAD_DIR)/unconstrained.sdc \
	    $(LAYOUT_CMD) flow/readback_sdc.tcl > $(READBACK_BAD_DIR)/unconstrained.log 2>&1
	grep -q '^FAIL constraint checks: unconstrained endpoint.*: irq$$' $(READBACK_BAD_DIR)/unconstrained.log
	! grep -q '^FAIL unmatched' $(READBACK_BAD_DIR)/unconstrained.log
	awk -f $(READBACK_BAD)/lef_bad.awk $(HANDOFF_DIR)/$(DESIGN_TOP).lef > $(READBACK_BAD_DIR)/$(DESIGN_TOP).lef
	$(READBACK_ENV) READBACK_DIR=$(READBACK_BAD_DIR) READBACK_LEF=$(READBACK_BAD_DIR)/$(DESIGN_TOP).lef \
	    READBACK_LIB_PREFIX=$(HANDOFF_DIR)/$(DESIGN_TOP) \
	    $(LAYOUT_CMD) flow/readback_abstract.tcl > $(READBACK_BAD_DIR)/abstract.log 2>&1
	! $(ABSTRACT_CHECK) --lef-dump $(READBACK_BAD_DIR)/abstract_lef.txt --lib-dump $(READBACK_BAD_DIR)/abstract_lib.txt \
	    --models $(HANDOFF_LIBS) > $(READBACK_BAD_DIR)/abstract_check.log
	test "$$(grep -cE '^FAIL (supply pins|clock pins|blocked layers|free layers):' $(READBACK_BAD_DIR)/abstract_check.log)" -eq 4
	for corner in ss tt ff; do \
	    sed -f $(READBACK_BAD)/lib_unparsed.sed $(HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.lib > $(READBACK_BAD_DIR)/unparsed_$$corner.lib || exit 1; \
	    sed -f $(READBACK_BAD)/lib_unmarked.sed $(HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.lib > $(READBACK_BAD_DIR)/unmarked_$$corner.lib || exit 1; \
	done
	! $(READBACK_ENV) READBACK_DIR=$(READBACK_BAD_DIR) READBACK_LEF=$(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	    READBACK_LIB_PREFIX=$(READBACK_BAD_DIR)/unparsed \
	    $(LAYOUT_CMD) flow/readback_abstract.tcl > $(READBACK_BAD_DIR)/unparsed.log 2>&1
	! $(PASSED) $(READBACK_BAD_DIR)/unparsed.log
	grep -q '^FAIL model ss' $(READBACK_BAD_DIR)/unparsed.log
	! $(ABSTRACT_CHECK) --lef-dump $(READBACK_DIR)/abstract_lef.txt --lib-dump $(READBACK_DIR)/abstract_lib.txt \
	    --models $(foreach corner,ss tt ff,$(READBACK_BAD_DIR)/unmarked_$(corner).lib) > $(READBACK_BAD_DIR)/unmarked.log
	test "$$(grep -c '^FAIL' $(READBACK_BAD_DIR)/unmarked.log)" -eq 1
	grep -q '^FAIL estimate marks' $(READBACK_BAD_DIR)/unmarked.log
	! $(READBACK_ENV) READBACK_DIR=$(READBACK_BAD_DIR) READBACK_PORTS=$(READBACK_BAD)/ports_bad.txt \
	    $(LAYOUT_CMD) flow/readback_ports.tcl > $(READBACK_BAD_DIR)/ports.log 2>&1
	grep -q 's_pix_c_tdata\[0\] not found' $(READBACK_BAD_DIR)/ports.log
	@echo "handoff-readback-bad: every read-back failed on its bad view"
