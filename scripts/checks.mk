# ===========================================================================
# checks.mk  own checks of the targets outside sign-off
# ===========================================================================

CHECK_DIR       := build/checks

# The routed layout once it exists, the placed one before
CHECK_LAYOUT    ?= $(firstword $(wildcard $(FLOW_DIR)/final/$(DESIGN_TOP).odb) $(FLOW_DIR)/place.odb)

export CHECK_LAYOUT

# Each check prints its own lines and figures from its log
CHECK_LINES     := grep -E '^(FIGURE|power|leakage|gating|threshold|Error|\[ERROR)'

.PHONY: own-checks own-checks-bad
.PHONY: check-reset-x check-reset-x-netlist check-power check-gating check-threshold
.PHONY: check-reset-x-bad check-power-bad check-gating-bad check-threshold-bad check-assertions-bad

own-checks:     check-reset-x check-power check-gating check-threshold
own-checks-bad: check-reset-x-bad check-power-bad check-gating-bad check-threshold-bad check-assertions-bad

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
	printf '%s\n' $(RESET_X_NETLIST) $< tb/models/ICGx1_ASAP7_75t_L.sv tb/models/ICGx1_ASAP7_75t_SL.sv \
	    tb/models/fakeram_256x128.sv \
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
BENCH_FILES     := $(POWER_FILES) $(wildcard tb/*.sv tb/models/*.sv tb/power/*.sv)

# Only the routed design counts, so a missing file fails the check
POWER_NETLIST   ?= $(FLOW_DIR)/final/$(DESIGN_TOP).v
POWER_LAYOUT    ?= $(FLOW_DIR)/final/$(DESIGN_TOP).odb
POWER_SPEF      ?= $(FLOW_DIR)/final/$(DESIGN_TOP).spef
POWER_REPORT     = POWER_LAYOUT=$(POWER_LAYOUT) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_DIR) \
                     $(LAYOUT_CMD) scripts/power_report.tcl

# The netlist takes its cells from the typical Liberty functions, the
# testbench's model of the clock gate, and SRAM models of its own. The
# netlist is no prerequisite, so that a check never starts the layout flow.
# The list holds its date instead and is rewritten only when that changes.
.PHONY: power-netlist

power-netlist:
	@test -f $(POWER_NETLIST) || { echo "power: $(POWER_NETLIST) does not exist"; exit 1; }

$(POWER_DIR)/netlist.f: power-netlist $(POWER_FILES) $(CHECK_DIR)/reset_x/cells.v
	mkdir -p $(@D)
	printf '// %s\n' "$$(date -r $(POWER_NETLIST) -u +%FT%T)" > $@.new
	printf '%s\n' $(POWER_NETLIST) $(CHECK_DIR)/reset_x/cells.v tb/models/ICGx1_ASAP7_75t_L.sv \
	    tb/models/ICGx1_ASAP7_75t_SL.sv \
	    tb/power/fakeram_256x128.sv tb/power/fakeram7_64x256.sv tb/power/fakeram_256x64.sv >> $@.new
	grep '^tb/' $(POWER_FILES) | grep -v '^tb/models/' >> $@.new
	echo tb/power/mws_power_window.sv >> $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(POWER_DIR)/%.window: $(POWER_DIR)/netlist.f $(RTL_FILES) $(BENCH_FILES) scripts/power_activity.py
	python3 scripts/power_activity.py $* --sim "$(SIM_CMD)" --gate-sim "$(GATE_SIM_CMD)" \
	    --files $(POWER_FILES) --netlist-files $< --netlist $(POWER_NETLIST) --out $(POWER_DIR)

# One simulation at a time, each on the threads that the command sets
.NOTPARALLEL: check-power

check-power: power-netlist $(POWER_RUNS:%=$(POWER_DIR)/%.window)
	$(POWER_REPORT) > $(POWER_DIR)/report.log 2>&1; \
	    status=$$?; $(CHECK_LINES) $(POWER_DIR)/report.log; exit $$status

# Leakage at the slow corner, a figure for the integration notes
.PHONY: power-leakage

power-leakage:
	mkdir -p $(POWER_DIR)
	POWER_LAYOUT=$(POWER_LAYOUT) $(LAYOUT_CMD) scripts/power_leakage.tcl > $(POWER_DIR)/leakage.log 2>&1; \
	    status=$$?; $(CHECK_LINES) $(POWER_DIR)/leakage.log; exit $$status

check-power-bad: power-netlist $(POWER_DIR)/workload.window
	! POWER_LOADS=tests/cases/power_bad/loads.txt $(POWER_REPORT) > $(POWER_DIR)/bad.log 2>&1
	grep -q '^power: idle is 100.0% of full load' $(POWER_DIR)/bad.log
	grep -q '^power: SRAM estimate at idle is' $(POWER_DIR)/bad.log
	grep -q '^power: SRAM estimate at half load is 100.0% of full load' $(POWER_DIR)/bad.log
	! POWER_LOADS=tests/cases/power_bad/clocks.txt $(POWER_REPORT) > $(POWER_DIR)/bad_nets.log 2>&1
	grep -q '^power: only 0.00% of the nets were found in tests/cases/power_bad/clocks.vcd' $(POWER_DIR)/bad_nets.log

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

# ---------------------------------------------------------------------------
# Final slack
# ---------------------------------------------------------------------------

.PHONY: check-slack check-slack-bad

check-slack:
	python3 scripts/check_slack.py $(FLOW_DIR)/reports/final_slack.txt

check-slack-bad:
	mkdir -p $(CHECK_DIR)
	! python3 scripts/check_slack.py tests/cases/slack_bad/final_slack.txt \
	    --pending tests/cases/slack_bad/pending > $(CHECK_DIR)/slack_bad.log 2>&1
	grep -q '^Error: setup misses by 12.5 ps' $(CHECK_DIR)/slack_bad.log

# ---------------------------------------------------------------------------
# Buses along the strip
# ---------------------------------------------------------------------------

# Worst setup of each bus between regions on the final layout, a report
# for the run records rather than a check
.PHONY: strip-paths

strip-paths:
	mkdir -p $(CHECK_DIR)
	STRIP_LAYOUT=$(FLOW_DIR)/final/$(DESIGN_TOP).odb STRIP_SPEF=$(FLOW_DIR)/final/$(DESIGN_TOP).spef \
	    $(LAYOUT_CMD) scripts/strip_paths.tcl > $(CHECK_DIR)/strip_paths.log 2>&1; \
	    status=$$?; grep '^strip' $(CHECK_DIR)/strip_paths.log; exit $$status

# Each SRAM's clock gate enable, pins, read paths and clock arrival at SS,
# a report for the run records. SRAM_STAGE picks the database: place with
# ideal clocks, cts, or final with its parasitics.
.PHONY: sram-paths

SRAM_STAGE ?= final

sram-paths:
	mkdir -p $(CHECK_DIR)
	case $(SRAM_STAGE) in \
	  place) export SRAM_LAYOUT=$(FLOW_DIR)/place.odb SRAM_CLOCKS=ideal ;; \
	  cts)   export SRAM_LAYOUT=$(FLOW_DIR)/cts.odb ;; \
	  final) export SRAM_LAYOUT=$(FLOW_DIR)/final/$(DESIGN_TOP).odb SRAM_SPEF=$(FLOW_DIR)/final/$(DESIGN_TOP).spef ;; \
	  *)     echo "sram: unknown stage $(SRAM_STAGE)"; exit 1 ;; \
	esac; \
	$(LAYOUT_CMD) scripts/sram_paths.tcl > $(CHECK_DIR)/sram_paths_$(SRAM_STAGE).log 2>&1; \
	    status=$$?; grep '^sram' $(CHECK_DIR)/sram_paths_$(SRAM_STAGE).log; exit $$status

# Insertion delay and spread of each clock tree at SS and FF, a report for
# the integration notes
.PHONY: clock-report clock-breakdown clock-report-bad clock-picture

clock-report:
	mkdir -p $(CHECK_DIR)
	CLOCK_LAYOUT=$(FLOW_DIR)/final/$(DESIGN_TOP).odb CLOCK_SPEF=$(FLOW_DIR)/final/$(DESIGN_TOP).spef \
	    $(LAYOUT_CMD) scripts/clock_arrivals.tcl > $(CHECK_DIR)/clock_arrivals.log 2>&1; \
	    status=$$?; grep '^clock' $(CHECK_DIR)/clock_arrivals.log; test $$status -eq 0
	python3 scripts/clock_targets.py $(CHECK_DIR)/clock_arrivals.log --pending signoff/pending

# Insertion delay of core_clk split by stage, at SS and FF
clock-breakdown:
	mkdir -p $(CHECK_DIR)
	CLOCK_LAYOUT=$(FLOW_DIR)/final/$(DESIGN_TOP).odb CLOCK_SPEF=$(FLOW_DIR)/final/$(DESIGN_TOP).spef \
	    CLOCK_NAME=core_clk $(LAYOUT_CMD) scripts/clock_breakdown.tcl > $(CHECK_DIR)/clock_breakdown.log 2>&1; \
	    status=$$?; grep '^breakdown' $(CHECK_DIR)/clock_breakdown.log; exit $$status

# How far the cfg_clk pin may arrive after or before the core_clk pin, at SS
# and FF, from the crossing paths on a sign-off run's parasitics
OFFSET_RUN ?= build/signoff/$(DESIGN_TOP)

.PHONY: clock-offset

clock-offset:
	mkdir -p $(CHECK_DIR)
	for corner in ss ff; do \
	  OFFSET_LAYOUT=$(FLOW_DIR)/final/$(DESIGN_TOP).odb OFFSET_CORNER=$$corner \
	      OFFSET_SPEF=$(OFFSET_RUN)/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	      $(LAYOUT_CMD) scripts/clock_offset.tcl > $(CHECK_DIR)/clock_offset_$$corner.log 2>&1; \
	  status=$$?; grep '^offset' $(CHECK_DIR)/clock_offset_$$corner.log; test $$status -eq 0 || exit 1; \
	done

# The core_clk trunk and the cfg_clk line drawn from the final DEF
clock-picture:
	mkdir -p $(CHECK_DIR)
	CLOCK_DEF=$(FLOW_DIR)/final/$(DESIGN_TOP).def CLOCK_IMAGE=$(CHECK_DIR)/clock_trunk.png \
	    QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -gui scripts/clock_picture.tcl 2>&1 | \
	    tee $(CHECK_DIR)/clock_picture.log | grep '^Clock picture'
	test -s $(CHECK_DIR)/clock_trunk.png

# The targets must fail on release 1.2's report and on one with a wide
# spread and a late cfg_clk at FF
clock-report-bad:
	mkdir -p $(CHECK_DIR)/clock_bad
	! python3 scripts/clock_targets.py tests/cases/clock_bad/clock_arrivals.log > $(CHECK_DIR)/clock_bad/release_1.2.txt
	grep -q '^FAIL  core_clk mean arrival at SS 536.7 ps' $(CHECK_DIR)/clock_bad/release_1.2.txt
	grep -q '^FAIL  cfg_clk mean arrival at SS +52.1 ps' $(CHECK_DIR)/clock_bad/release_1.2.txt
	! python3 scripts/clock_targets.py tests/cases/clock_bad/clock_arrivals_spread.log > $(CHECK_DIR)/clock_bad/spread.txt
	grep -q '^FAIL  core_clk spread at SS 61.4 ps' $(CHECK_DIR)/clock_bad/spread.txt
	grep -q '^FAIL  cfg_clk mean arrival at FF +19.3 ps' $(CHECK_DIR)/clock_bad/spread.txt

# ---------------------------------------------------------------------------
# RTL assertions
# ---------------------------------------------------------------------------

# The assertions run in every bench run, and must each fail the workload
# run on a copy of the RTL with its planted fault.
check-assertions-bad:
	scripts/assertions_bad.sh $(CHECK_DIR)/assertions

# ---------------------------------------------------------------------------
# Views against an earlier release
# ---------------------------------------------------------------------------

# The abstract and the timing models of the final layout against those of
# an earlier release, in the folder VIEWS_OLD (its mws_top.lef and
# mws_top_ss, _tt and _ff.lib), a report for the release notes. An arc's
# delay or constraint that moves by more than VIEWS_TOLERANCE ps fails,
# unless VIEWS_LISTED lists the move. The move of every table is written
# to compare_views_arcs.txt.
VIEW_TAGS       := ss tt ff
VIEWS_TOLERANCE ?= 5.0
VIEWS_LISTED    ?= doc/view_moves.txt

COMPARE_VIEWS    = python3 scripts/compare_views.py --tolerance $(VIEWS_TOLERANCE)

.PHONY: compare-views compare-views-bad

compare-views: views
	test -n "$(VIEWS_OLD)" || { echo "compare-views: VIEWS_OLD names no folder"; exit 1; }
	mkdir -p $(CHECK_DIR)
	$(COMPARE_VIEWS) --old-lef $(VIEWS_OLD)/$(DESIGN_TOP).lef --new-lef $(FINAL_DIR)/$(DESIGN_TOP).lef \
	    --old-lib $(VIEW_TAGS:%=$(VIEWS_OLD)/$(DESIGN_TOP)_%.lib) --new-lib $(VIEW_TAGS:%=$(FINAL_DIR)/$(DESIGN_TOP)_%.lib) \
	    --corners $(VIEW_TAGS) --listed-moves $(VIEWS_LISTED) --arc-table $(CHECK_DIR)/compare_views_arcs.txt \
	    --labels "$(VIEWS_OLD)" "$(FINAL_DIR)" > $(CHECK_DIR)/compare_views.txt; \
	    status=$$?; cat $(CHECK_DIR)/compare_views.txt; exit $$status

# The comparison must fail on copies that lose a pin, turn an arc and move
# a clock-to-output table, and must pass that table where a listing covers it
VIEWS_BAD := $(CHECK_DIR)/views_bad

compare-views-bad: views
	mkdir -p $(VIEWS_BAD)
	sed -f tests/cases/views_bad/lef.sed $(FINAL_DIR)/$(DESIGN_TOP).lef > $(VIEWS_BAD)/$(DESIGN_TOP).lef
	sed -f tests/cases/views_bad/lib.sed $(FINAL_DIR)/$(DESIGN_TOP)_ss.lib | awk -f tests/cases/views_bad/shift.awk \
	    > $(VIEWS_BAD)/$(DESIGN_TOP)_ss.lib
	! $(COMPARE_VIEWS) --old-lef $(FINAL_DIR)/$(DESIGN_TOP).lef --new-lef $(VIEWS_BAD)/$(DESIGN_TOP).lef \
	    --old-lib $(FINAL_DIR)/$(DESIGN_TOP)_ss.lib --new-lib $(VIEWS_BAD)/$(DESIGN_TOP)_ss.lib \
	    > $(VIEWS_BAD)/compare_views.txt
	grep -q '^DIFFERS  pins: 614 -> 613, removed 1: irq' $(VIEWS_BAD)/compare_views.txt
	grep -q '^DIFFERS  arcs: .*removed 1.*added 1' $(VIEWS_BAD)/compare_views.txt
	grep -Eq '^DIFFERS  ss +core_clk +rising_edge .* \+40\.00  cell_rise of m_pix_tvalid.*, 1 beyond ' \
	    $(VIEWS_BAD)/compare_views.txt
	! $(COMPARE_VIEWS) --old-lef $(FINAL_DIR)/$(DESIGN_TOP).lef --new-lef $(VIEWS_BAD)/$(DESIGN_TOP).lef \
	    --old-lib $(FINAL_DIR)/$(DESIGN_TOP)_ss.lib --new-lib $(VIEWS_BAD)/$(DESIGN_TOP)_ss.lib \
	    --listed-moves tests/cases/views_bad/listed_moves.txt > $(VIEWS_BAD)/compare_views_listed.txt
	grep -Eq '^listed   ss +core_clk +rising_edge .* \+40\.00  cell_rise of m_pix_tvalid.*, listed \+0\.00 to \+50\.00 ps$$' \
	    $(VIEWS_BAD)/compare_views_listed.txt
	grep -q '^DIFFERS  line [0-9]*, ff core_clk rising_edge .*: no arc of timing type rising_edge$$' \
	    $(VIEWS_BAD)/compare_views_listed.txt

# ---------------------------------------------------------------------------
# Pins against the table of release 1.2
# ---------------------------------------------------------------------------

PIN_TABLE ?= flow/$(DESIGN_TOP)_pins.txt
PINS_DEF  ?= $(FLOW_DIR)/final/$(DESIGN_TOP).def

.PHONY: check-pins check-pins-bad

check-pins:
	python3 scripts/pin_table.py check $(PINS_DEF) $(PIN_TABLE)

# A copy of the same DEF with irq moved along the west edge must fail on
# that pin alone
check-pins-bad:
	mkdir -p $(CHECK_DIR)/pins_bad
	sed -f tests/cases/pins_bad/move.sed $(PINS_DEF) > $(CHECK_DIR)/pins_bad/$(DESIGN_TOP).def
	! python3 scripts/pin_table.py check $(CHECK_DIR)/pins_bad/$(DESIGN_TOP).def $(PIN_TABLE) \
	    > $(CHECK_DIR)/pins_bad/check.log
	grep -qx 'DIFFERS  irq  location 0.042 12.300 in the layout, 0.042 97.932 in the table' \
	    $(CHECK_DIR)/pins_bad/check.log
	grep -q '^pin_table: FAIL, .*, 1 difference ' $(CHECK_DIR)/pins_bad/check.log

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Count, area and leakage at SS and TT of the spare cells, a report for the
# power table. It fails on a layout without spares (SPARE_LAYOUT).
SPARE_LAYOUT ?= $(FINAL_DIR)/$(DESIGN_TOP).odb

.PHONY: spare-cost

spare-cost:
	mkdir -p $(CHECK_DIR)
	for corner in SS TT; do \
	  SPARE_LAYOUT=$(SPARE_LAYOUT) SPARE_CORNER=$$corner $(LAYOUT_CMD) scripts/spare_cost.tcl \
	      > $(CHECK_DIR)/spare_cost_$$corner.log 2>&1 || { tail -1 $(CHECK_DIR)/spare_cost_$$corner.log; exit 1; }; \
	  grep -E '^(spares|FIGURE)' $(CHECK_DIR)/spare_cost_$$corner.log; \
	done
