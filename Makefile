# ===========================================================================
# Makefile  build of the mws_top block
# ===========================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

DESIGN_TOP   := mws_top
FLOW_DIR     ?= build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS       := fakeram_256x128 fakeram7_64x256 fakeram_256x64
THREADS      ?= 4
# Target density of global placement, in cell area over free row area.
# In the 62% outline, 0.65 packed the solver and the warp so tightly that
# detailed routing still had 257 violations after seven passes; 0.55
# routed clean.
PLACE_DENSITY ?= 0.55

# Sources and constraints as the sign-off configuration lists them
RTL_DIR      ?= rtl
RTL_FILES    ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
FUNC_SDC     ?= sdc/$(DESIGN_TOP)_func.sdc
SDC_FILES    ?= $(FUNC_SDC) sdc/$(DESIGN_TOP)_ports.tcl
SYNTH_SDC    ?= $(FUNC_SDC)
SYNTH_DIR    := $(FLOW_DIR)/synth

export DESIGN_TOP FLOW_DIR PLATFORM_DIR MACROS THREADS PLACE_DENSITY
export RTL_DIR RTL_FILES FUNC_SDC SYNTH_SDC SYNTH_DIR

include tools/tools.mk

# Stage and check rules kept beside their scripts
-include tools/equiv.mk tools/sim.mk flow/backend.mk flow/views.mk flow/handoff.mk flow/scan.mk scripts/checks.mk

LOG_DIR      := $(FLOW_DIR)/logs

.PHONY: synth floorplan pdn place picture clean-flow ci check-floorplan-bad

synth:     $(SYNTH_DIR)/$(DESIGN_TOP).v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn:       $(FLOW_DIR)/pdn.odb
place:     $(FLOW_DIR)/place.odb
picture:   $(FLOW_DIR)/place.png $(FLOW_DIR)/place_density.png

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(SYNTH_DIR)/$(DESIGN_TOP).v: design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	$(SYNTH_CMD) 2>&1 | tee $(LOG_DIR)/synth.log

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

$(FLOW_DIR)/floorplan.odb: $(SYNTH_DIR)/$(DESIGN_TOP).v $(SDC_FILES) flow/floorplan.tcl flow/libraries.tcl \
    flow/mws_top_pins.txt
	mkdir -p $(LOG_DIR)
	$(LAYOUT_CMD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/floorplan.odb flow/pdn.tcl
	$(LAYOUT_CMD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/pdn.log

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/pdn.odb $(SDC_FILES) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
    flow/libraries.tcl
	mkdir -p $(FLOW_DIR)/reports
	$(LAYOUT_CMD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/place.log

# The layout tool draws no pictures, so OpenROAD renders the placed DEF
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log
	test -s $@

# Density of the placed cells over the free row area, by region and as a map
$(FLOW_DIR)/place_density.png: $(FLOW_DIR)/place.odb scripts/region_density.py flow/floorplan.tcl
	python3 scripts/region_density.py $(FLOW_DIR)/place.def --png $@ | tee $(FLOW_DIR)/reports/place_density.txt
	test -s $@

clean-flow:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/reports $(LOG_DIR) $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.png

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The test command of the project: model, function, flow and layout checks
ci:
	bash scripts/ci.sh

# The floorplan check must fail on a layout that breaks each of its targets.
# Its log goes to a file, so that its closing line is not read as the test
# result of the run.
check-floorplan-bad:
	mkdir -p $(FLOW_DIR)
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad/mws_top_bad.def \
	    --flow tests/cases/floorplan_bad --pending /dev/null > $(FLOW_DIR)/floorplan_bad.log
	test "$$(grep -c '^FAIL' $(FLOW_DIR)/floorplan_bad.log)" -eq 7

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

SIGNOFF_JOBS  ?= $(THREADS)
# --release holds the run to the release bars as well
SIGNOFF_FLAGS ?=

SIGNOFF_CHECKS := signoff-run own-checks power-leakage scan-sim check-reset-x-netlist equiv signoff-floorplan \
                  handoff-readback clock-report strip-paths spare-cost check-pins

.PHONY: signoff signoff-run signoff-floorplan

# Every stage is brought up to date to the GDS and the views first, so that
# the checks read the final layout, and the hand-off folder is built and
# read back from it. They then run with -k, so that one
# failure hides none of the others and any failure fails the target.
# The layout that the own checks read is named here, because from an empty
# build the checks' default, taken before the final stage exists and
# exported, was the placed one.
signoff:
	$(MAKE) final views
	$(MAKE) -k EQUIV_NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v CHECK_LAYOUT=$(FINAL_DIR)/$(DESIGN_TOP).odb \
	    $(SIGNOFF_CHECKS)

# The configuration reads its layout files from the flow folder of this build
signoff-run:
	signoff run signoff/$(DESIGN_TOP).toml -D flow=$(FLOW_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-floorplan:
	python3 scripts/check_floorplan.py $(FINAL_DIR)/$(DESIGN_TOP).def
