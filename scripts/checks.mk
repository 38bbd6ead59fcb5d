# ===========================================================================
# checks.mk  own checks of the targets outside sign-off
# ===========================================================================

CHECK_DIR       := build/checks

# The routed layout once it exists, the placed one before
CHECK_LAYOUT    ?= $(firstword $(wildcard $(FLOW_DIR)/final/$(DESIGN_TOP).odb) $(FLOW_DIR)/place.odb)
POWER_SPEF      ?= $(if $(findstring /final/,$(CHECK_LAYOUT)),$(wildcard $(FLOW_DIR)/final/$(DESIGN_TOP).spef))

export CHECK_LAYOUT POWER_SPEF

# Each check prints its own lines and figures from its log
CHECK_LINES     := grep -E '^(FIGURE|power|gating|threshold|Error|\[ERROR)'

.PHONY: own-checks own-checks-bad
.PHONY: check-reset-x check-reset-x-netlist check-power check-gating check-threshold
.PHONY: check-reset-x-bad check-power-bad check-gating-bad check-threshold-bad

own-checks:     check-reset-x check-power check-gating check-threshold
own-checks-bad: check-reset-x-bad check-power-bad check-gating-bad check-threshold-bad

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------

RESET_X_FILES   ?= tb/reset_x/reset_x.f
RESET_X_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final/$(DESIGN_TOP).v) $(SYNTH_DIR)/$(DESIGN_TOP).v)

check-reset-x:
	scripts/reset_x.sh "$(SIM_CMD)" $(RESET_X_FILES) $(CHECK_DIR)/reset_x/reset_x.log

# Cell models come from the typical Liberty functions. The clock gate has
# none there, so the testbench library's model stands in.
RESET_X_LIBS    := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                     $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))))

$(CHECK_DIR)/reset_x/cells.v:
	mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(RESET_X_LIBS),read_liberty -ignore_miss_func $(lib);) \
	    write_verilog -noattr $@" > /dev/null

check-reset-x-netlist: $(CHECK_DIR)/reset_x/cells.v
	test -f $(RESET_X_NETLIST)
	printf '%s\n' $(RESET_X_NETLIST) $< tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv \
	    tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv tb/reset_x/mws_reset_x_tb.sv \
	    > $(CHECK_DIR)/reset_x/netlist.f
	scripts/reset_x.sh "$(SIM_CMD)" $(CHECK_DIR)/reset_x/netlist.f $(CHECK_DIR)/reset_x/netlist.log

check-reset-x-bad:
	mkdir -p $(CHECK_DIR)/reset_x
	! scripts/reset_x.sh "$(SIM_CMD)" tests/cases/reset_x_bad/reset_x.f \
	    $(CHECK_DIR)/reset_x/bad.log > $(CHECK_DIR)/reset_x/bad.out
	grep -q '^FIGURE reset_x_unknown_samples [1-9]' $(CHECK_DIR)/reset_x/bad.out

# ---------------------------------------------------------------------------
# Power at idle, half and full load
# ---------------------------------------------------------------------------

POWER_DIR       := $(CHECK_DIR)/power
POWER_RUNS      := workload half idle
POWER_FILES     ?= tb/mws_tb.f
BENCH_FILES     := $(POWER_FILES) $(wildcard tb/*.sv tb/models/*.sv)

$(POWER_DIR)/%.activity: $(RTL_FILES) $(BENCH_FILES) scripts/power_activity.py
	python3 scripts/power_activity.py $* --sim "$(SIM_CMD)" --dump-arrays "$(SIM_DUMP_ARRAYS)" \
	    --files $(POWER_FILES) --out $(POWER_DIR)

# One simulation at a time, each on the threads that the command sets
.NOTPARALLEL: check-power

check-power: $(POWER_RUNS:%=$(POWER_DIR)/%.activity)
	POWER_LAYOUT=$(CHECK_LAYOUT) POWER_ACTIVITY=$(POWER_DIR) \
	    $(LAYOUT_CMD) scripts/power_report.tcl > $(POWER_DIR)/report.log 2>&1; \
	    status=$$?; $(CHECK_LINES) $(POWER_DIR)/report.log; exit $$status

check-power-bad: $(POWER_DIR)/workload.activity
	! POWER_LAYOUT=$(CHECK_LAYOUT) POWER_ACTIVITY=$(POWER_DIR) POWER_LOADS=tests/cases/power_bad/loads.txt \
	    $(LAYOUT_CMD) scripts/power_report.tcl > $(POWER_DIR)/bad.log 2>&1
	grep -q '^power: idle is 100.0% of full load' $(POWER_DIR)/bad.log

# ---------------------------------------------------------------------------
# Clock gating and threshold share
# ---------------------------------------------------------------------------

check-gating:
	mkdir -p $(CHECK_DIR)
	$(LAYOUT_CMD) scripts/gating_share.tcl > $(CHECK_DIR)/gating.log 2>&1; \
	    status=$$?; $(CHECK_LINES) $(CHECK_DIR)/gating.log; exit $$status

check-gating-bad:
	mkdir -p $(CHECK_DIR)
	! CHECK_LAYOUT=tests/cases/cells_bad/cells_bad.def \
	    $(LAYOUT_CMD) scripts/gating_share.tcl > $(CHECK_DIR)/gating_bad.log 2>&1
	grep -q '^FIGURE gated_flops_pct 33.3$$' $(CHECK_DIR)/gating_bad.log

check-threshold:
	mkdir -p $(CHECK_DIR)
	$(LAYOUT_CMD) scripts/threshold_cells.tcl > $(CHECK_DIR)/threshold.log 2>&1; \
	    status=$$?; $(CHECK_LINES) $(CHECK_DIR)/threshold.log; exit $$status

check-threshold-bad:
	mkdir -p $(CHECK_DIR)
	! CHECK_LAYOUT=tests/cases/cells_bad/cells_bad.def \
	    $(LAYOUT_CMD) scripts/threshold_cells.tcl > $(CHECK_DIR)/threshold_bad.log 2>&1
	grep -q '^FIGURE slvt_cells_pct 60.0$$' $(CHECK_DIR)/threshold_bad.log
