# ===========================================================================
# eco.mk  metal-only trial ECO on the final layout of mws_top
# ===========================================================================

ECO_DIR        := build/eco
ECO_SRC_DIR    := $(ECO_DIR)/src
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_RTL_DIR    := $(ECO_SRC_DIR)/rtl
ECO_RTL_FILES   = $(shell python3 -c 'import json; print(*json.load(open("eco/design.json"))["files"])')
ECO_PATCHES    := $(wildcard eco/trial_rtl.patch eco/trial_bench.patch)
ECO_COPIED     := $(shell find rtl tb model -type f -not -name '*.pyc')

# The base layout that the change is made on, as the final stage writes it
ECO_BASE_DIR   ?= $(FLOW_DIR)/final
ECO_BASE_NET   ?= $(ECO_BASE_DIR)/$(DESIGN_TOP).v
ECO_BASE_DEF   ?= $(ECO_BASE_DIR)/$(DESIGN_TOP).def
ECO_TRIAL_NET  ?= $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

# The layout and the connections that it takes (see Layout below)
ECO_LAYOUT      ?= $(ECO_DIR)
ECO_TIMING_DIR  := $(ECO_DIR)/timing
ECO_CONNECTIONS ?= $(ECO_DIR)/connections_hold.tsv

export ECO_DIR ECO_BASE_DIR

.PHONY: eco-src eco-synth eco-derive eco-netlist eco-equiv eco-derive-bad eco-derive-null

eco-src:     $(ECO_SRC_DIR)/patched
eco-synth:   $(ECO_TRIAL_NET)
eco-derive:  $(ECO_DIR)/connections.tsv
eco-netlist: $(ECO_DIR)/test/$(DESIGN_TOP).v

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# Patches must apply exactly, since fuzz could place a hunk in the wrong
# always block of a file with many alike
$(ECO_SRC_DIR)/patched: $(ECO_COPIED) $(ECO_PATCHES) eco/design.json
	rm -rf $(ECO_SRC_DIR)
	mkdir -p $(ECO_SRC_DIR)
	cp -a rtl tb model $(ECO_SRC_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC_DIR) < $$patch || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------------------
# Resynthesis
# ---------------------------------------------------------------------------

$(ECO_TRIAL_NET): $(ECO_SRC_DIR)/patched $(SDC_FILES) tools/synth.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	RTL_DIR=$(ECO_RTL_DIR) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    $(SYNTH_CMD) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	test -s $@

# ---------------------------------------------------------------------------
# Spare connections
# ---------------------------------------------------------------------------

ECO_LIBERTY    := $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
                  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so their cones are not compared
ECO_DERIVE_OPTIONS = --liberty $(ECO_LIBERTY) --map-command "$(ECO_MAP_CMD)" --inserted-ports scan_out

$(ECO_DIR)/connections.tsv: $(ECO_BASE_NET) $(ECO_BASE_DEF) $(ECO_TRIAL_NET) eco/derive.py tools/eco_map.tcl
	mkdir -p $(ECO_DIR)
	python3 eco/derive.py --base-netlist $(ECO_BASE_NET) --base-def $(ECO_BASE_DEF) \
	    --trial-netlist $(ECO_TRIAL_NET) $(ECO_DERIVE_OPTIONS) --work-dir $(ECO_DIR)/derive \
	    --connections $@ --report $(ECO_DIR)/derive_report.txt

# ---------------------------------------------------------------------------
# Test of the connections
# ---------------------------------------------------------------------------

# The connections applied to a copy of the base netlist must be equivalent
# to the patched RTL, with the trial's synthesis stages as hints
$(ECO_DIR)/test/$(DESIGN_TOP).v: $(ECO_BASE_NET) $(ECO_CONNECTIONS) eco/patch_netlist.py
	mkdir -p $(ECO_DIR)/test
	python3 eco/patch_netlist.py $(ECO_BASE_NET) $(ECO_CONNECTIONS) $@

eco-equiv: $(ECO_DIR)/test/$(DESIGN_TOP).v $(ECO_TRIAL_NET) tools/equiv_run.sh tools/equiv_netlist.tcl
	mkdir -p $(ECO_DIR)/equiv
	RTL_DIR=$(ECO_RTL_DIR) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    bash tools/equiv_run.sh $< $(ECO_DIR)/equiv/netlist 2>&1 | tee $(ECO_DIR)/equiv/netlist.log

# The derivation must fail on a case that lacks the revision cells, drops a
# register of the base and needs a gate kind that no spare group holds.
# Its report goes to a file, so that its closing line is not read as the
# result of the run.
eco-derive-bad:
	mkdir -p $(ECO_DIR)/bad
	rm -f $(ECO_DIR)/bad/connections.tsv
	! python3 eco/derive.py --base-netlist tests/cases/eco_bad/base.v --base-def tests/cases/eco_bad/base.def \
	    --trial-netlist tests/cases/eco_bad/trial.v $(ECO_DERIVE_OPTIONS) --work-dir $(ECO_DIR)/bad/derive \
	    --connections $(ECO_DIR)/bad/connections.tsv --report $(ECO_DIR)/bad/derive_report.txt \
	    > $(ECO_DIR)/bad/derive.log
	test ! -e $(ECO_DIR)/bad/connections.tsv
	test "$$(grep -c '^FAIL' $(ECO_DIR)/bad/derive_report.txt)" -eq 3

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The layout is made twice. A timing pass in its own folder takes the
# derived connections; its hold paths through the changed cells give the
# spare buffer chains, and the layout in the ECO's folder takes the
# connections with the chains. A run with ECO_LAYOUT and ECO_CONNECTIONS
# set makes the layout of those connections in that folder.
ECO_FINAL_DIR   := $(ECO_LAYOUT)/final
ECO_LOG_DIR     := $(ECO_LAYOUT)/logs
ECO_LAYOUT_DIR  := $(ECO_LAYOUT)

export ECO_CONNECTIONS ECO_LAYOUT_DIR

# Hold margin of the chains at either corner, and the delay that one
# spare BUFx2 is taken to add on a short net (two in series added 21.3 ps
# at the worst corner on a trial copy of this ECO)
ECO_HOLD_MARGIN ?= 10
ECO_HOLD_BUFFER ?= 10
ECO_HOLD_LISTS  := $(ECO_TIMING_DIR)/hold_slow.tsv $(ECO_TIMING_DIR)/hold_fast.tsv

ECO_LAYOUT_SCRIPTS := eco/eco_patch.tcl eco/eco_route.tcl eco/eco_final.tcl eco/eco_wires.tcl \
                      flow/libraries.tcl flow/final_parasitics.tcl

ECO_FINAL_FILES := $(foreach type,odb def v gds spef png,$(ECO_FINAL_DIR)/$(DESIGN_TOP).$(type)) \
                   $(ECO_LAYOUT)/reports/final_slack.txt
ECO_VIEW_FILES  := $(ECO_FINAL_DIR)/$(DESIGN_TOP).lef $(VIEW_CORNERS:%=$(ECO_FINAL_DIR)/$(DESIGN_TOP)_%.lib)

.PHONY: eco-final eco-views eco-signoff-run eco-frozen-bad eco-hold-lists eco-hold-bad

eco-final: $(ECO_FINAL_FILES)
eco-views: $(ECO_VIEW_FILES)

# ---------------------------------------------------------------------------
# Hold chains
# ---------------------------------------------------------------------------

# Made in the timing pass, one session a corner, as sign-off reads them
eco-hold-lists: $(ECO_LAYOUT)/hold_slow.tsv $(ECO_LAYOUT)/hold_fast.tsv

$(ECO_LAYOUT)/hold_%.tsv: $(ECO_FINAL_DIR)/$(DESIGN_TOP).odb $(ECO_FINAL_DIR)/$(DESIGN_TOP).spef \
    $(ECO_CONNECTIONS) $(SDC_FILES) eco/eco_hold.tcl
	ECO_HOLD_CORNER=$* ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_OUT=$@ \
	    $(LAYOUT_CMD) eco/eco_hold.tcl 2>&1 | tee $(ECO_LOG_DIR)/hold_$*.log
	test -s $@

$(ECO_DIR)/connections_hold.tsv: $(ECO_DIR)/connections.tsv $(ECO_BASE_DIR)/$(DESIGN_TOP).odb $(ECO_BASE_DEF) \
    $(SDC_FILES) $(ECO_LAYOUT_SCRIPTS) eco/eco_hold.tcl eco/hold_fix.py
	$(MAKE) eco-hold-lists ECO_LAYOUT=$(ECO_TIMING_DIR) ECO_CONNECTIONS=$(ECO_DIR)/connections.tsv
	python3 eco/hold_fix.py --connections $(ECO_DIR)/connections.tsv --holds $(ECO_HOLD_LISTS) \
	    --base-def $(ECO_BASE_DEF) --margin $(ECO_HOLD_MARGIN) --buffer-delay $(ECO_HOLD_BUFFER) \
	    --out $@ --report $(ECO_DIR)/hold_report.txt > /dev/null

# The chains must not be made for a hold path that passes no changed
# cell, nor with too few free buffers
eco-hold-bad: $(ECO_DIR)/connections.tsv $(ECO_BASE_DEF)
	mkdir -p $(ECO_DIR)/hold_bad
	rm -f $(ECO_DIR)/hold_bad/connections.tsv
	! python3 eco/hold_fix.py --connections $(ECO_DIR)/connections.tsv \
	    --holds tests/cases/eco_hold_bad/hold_slow.tsv --base-def $(ECO_BASE_DEF) \
	    --margin $(ECO_HOLD_MARGIN) --buffer-delay 0.01 \
	    --out $(ECO_DIR)/hold_bad/connections.tsv --report $(ECO_DIR)/hold_bad/hold_report.txt \
	    > $(ECO_DIR)/hold_bad/hold_fix.log
	test ! -e $(ECO_DIR)/hold_bad/connections.tsv
	test "$$(grep -c '^FAIL' $(ECO_DIR)/hold_bad/hold_report.txt)" -eq 2

# The connection changes go onto the base's final database. Nets that
# gained or lost a pin lose their wires there.
$(ECO_LAYOUT)/patch/$(DESIGN_TOP).odb $(ECO_LAYOUT)/patch/$(DESIGN_TOP).def $(ECO_LAYOUT)/patch/changed_nets.txt &: \
    $(ECO_BASE_DIR)/$(DESIGN_TOP).odb $(ECO_CONNECTIONS) eco/eco_patch.tcl
	mkdir -p $(ECO_LOG_DIR)
	$(LAYOUT_CMD) eco/eco_patch.tcl 2>&1 | tee $(ECO_LOG_DIR)/patch.log

# The changed nets are routed in a session of their own, with every other
# net held as special wiring
$(ECO_LAYOUT)/route/wires.txt: $(ECO_LAYOUT)/patch/$(DESIGN_TOP).def $(ECO_LAYOUT)/patch/changed_nets.txt \
    $(SDC_FILES) eco/eco_route.tcl eco/eco_wires.tcl flow/libraries.tcl
	mkdir -p $(ECO_LOG_DIR)
	$(LAYOUT_CMD) eco/eco_route.tcl 2>&1 | tee $(ECO_LOG_DIR)/route.log

$(ECO_FINAL_DIR)/$(DESIGN_TOP).odb $(ECO_FINAL_DIR)/$(DESIGN_TOP).def $(ECO_FINAL_DIR)/$(DESIGN_TOP).v &: \
    $(ECO_LAYOUT)/patch/$(DESIGN_TOP).odb $(ECO_LAYOUT)/route/wires.txt eco/eco_final.tcl eco/eco_wires.tcl
	$(LAYOUT_CMD) eco/eco_final.tcl 2>&1 | tee $(ECO_LOG_DIR)/final.log

# The flow's own scripts take the ECO's folder as their flow folder
$(ECO_FINAL_DIR)/$(DESIGN_TOP).spef: $(ECO_FINAL_DIR)/$(DESIGN_TOP).def flow/final_parasitics.tcl
	FLOW_DIR=$(ECO_LAYOUT) openroad -no_init -no_splash -threads $(THREADS) -exit flow/final_parasitics.tcl 2>&1 | \
	    tee $(ECO_LOG_DIR)/final_parasitics.log
	test -s $@

$(ECO_LAYOUT)/reports/final_slack.txt: $(ECO_FINAL_DIR)/$(DESIGN_TOP).odb $(ECO_FINAL_DIR)/$(DESIGN_TOP).spef \
    $(SDC_FILES) flow/final_timing.tcl flow/corners.tcl
	FLOW_DIR=$(ECO_LAYOUT) $(LAYOUT_CMD) flow/final_timing.tcl 2>&1 | tee $(ECO_LOG_DIR)/final_timing.log

$(ECO_FINAL_DIR)/$(DESIGN_TOP).gds: $(ECO_FINAL_DIR)/$(DESIGN_TOP).def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty '^fakeram' --out $@ 2>&1 | tee $(ECO_LOG_DIR)/gds.log

# The layout tool draws no pictures, so OpenROAD renders the changed area
$(ECO_FINAL_DIR)/$(DESIGN_TOP).png: $(ECO_FINAL_DIR)/$(DESIGN_TOP).def $(ECO_LAYOUT)/patch/changed_nets.txt \
    $(ECO_CONNECTIONS) eco/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -gui eco/eco_picture.tcl 2>&1 | \
	    tee $(ECO_LOG_DIR)/picture.log
	test -s $@

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

ECO_VIEW_ENV    := VIEW_DATABASE=$(ECO_FINAL_DIR)/$(DESIGN_TOP).odb VIEW_DIR=$(ECO_FINAL_DIR) \
                   VIEW_SPEF=$(ECO_FINAL_DIR)/$(DESIGN_TOP).spef

$(ECO_FINAL_DIR)/$(DESIGN_TOP).lef: $(ECO_FINAL_DIR)/$(DESIGN_TOP).odb flow/views.tcl
	$(ECO_VIEW_ENV) VIEW=abstract $(LAYOUT_CMD) flow/views.tcl 2>&1 | tee $(ECO_LOG_DIR)/views_abstract.log
	test -s $@

# Each corner runs in a session of its own
$(ECO_FINAL_DIR)/$(DESIGN_TOP)_%.lib: $(ECO_FINAL_DIR)/$(DESIGN_TOP).odb $(ECO_FINAL_DIR)/$(DESIGN_TOP).spef \
    $(SDC_FILES) flow/views.tcl
	$(ECO_VIEW_ENV) VIEW=$* $(LAYOUT_CMD) flow/views.tcl 2>&1 | tee $(ECO_LOG_DIR)/views_$*.log
	test -s $@

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

ECO_SIGNOFF_OUT ?= build/signoff/mws_top_eco

eco-signoff-run:
	signoff run signoff/mws_top_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# The frozen check must fail on a copy of the ECO's DEF in which one
# filler and one logic cell of the base are shifted by a site
ECO_BAD_DIR     := $(ECO_DIR)/frozen_bad

eco-frozen-bad: $(ECO_FINAL_DIR)/$(DESIGN_TOP).def eco/def_move.py
	mkdir -p $(ECO_BAD_DIR)
	python3 eco/def_move.py $< $(ECO_BAD_DIR)/$(DESIGN_TOP).def | tee $(ECO_BAD_DIR)/moved.txt
	ln -sfn $(abspath $(ECO_FINAL_DIR)/$(DESIGN_TOP).gds) $(ECO_BAD_DIR)/$(DESIGN_TOP).gds
	! signoff run signoff/mws_top_eco.toml -D layout=$(ECO_BAD_DIR) --only frozen -j $(SIGNOFF_JOBS) \
	    --out $(ECO_BAD_DIR)/signoff > $(ECO_BAD_DIR)/signoff.log
	python3 eco/frozen_failures.py $(ECO_BAD_DIR)/signoff/report.json placement base_layers

# With the base's own synthesized netlist as the trial, the derivation must
# find no change: no register, no cone, no revision move
eco-derive-null: $(ECO_BASE_NET) $(ECO_BASE_DEF) $(SYNTH_DIR)/$(DESIGN_TOP).v
	mkdir -p $(ECO_DIR)/null
	python3 eco/derive.py --base-netlist $(ECO_BASE_NET) --base-def $(ECO_BASE_DEF) \
	    --trial-netlist $(SYNTH_DIR)/$(DESIGN_TOP).v $(ECO_DERIVE_OPTIONS) --work-dir $(ECO_DIR)/null/derive \
	    --connections $(ECO_DIR)/null/connections.tsv --report $(ECO_DIR)/null/derive_report.txt \
	    > $(ECO_DIR)/null/derive.log
	test "$$(wc -l < $(ECO_DIR)/null/connections.tsv)" -eq 1
