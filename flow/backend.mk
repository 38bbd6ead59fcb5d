# ===========================================================================
# backend.mk  clock tree, routing and final views of mws_top
# ===========================================================================

BACKEND_THREADS    ?= 8
FINAL_DIR          := $(FLOW_DIR)/final

# Worst setup slack on the global routes at which detailed routing starts
ROUTE_SETUP_BAR_PS ?= -50

export ROUTE_SETUP_BAR_PS

.PHONY: cts route eco final gds

cts:   $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco:   $(FLOW_DIR)/eco.odb
final: $(FINAL_DIR)/$(DESIGN_TOP).odb $(FINAL_DIR)/$(DESIGN_TOP).gds $(FINAL_DIR)/$(DESIGN_TOP).png \
       $(FLOW_DIR)/reports/final_slack.txt
gds:   $(FINAL_DIR)/$(DESIGN_TOP).gds

# ---------------------------------------------------------------------------
# Clock tree and routing
# ---------------------------------------------------------------------------

$(FLOW_DIR)/cts.odb: private THREADS = $(BACKEND_THREADS)
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb $(SDC_FILES) flow/cts.tcl flow/corners.tcl
	mkdir -p $(FLOW_DIR)/reports $(LOG_DIR)
	$(LAYOUT_CMD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/cts.log

$(FLOW_DIR)/route.odb: private THREADS = $(BACKEND_THREADS)
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/cts.odb flow/route.tcl flow/corners.tcl
	$(LAYOUT_CMD) flow/route.tcl 2>&1 | tee $(LOG_DIR)/route.log

# Timing repair on the routed wires, with the touched nets routed again
$(FLOW_DIR)/eco.odb: private THREADS = $(BACKEND_THREADS)
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb $(SDC_FILES) flow/eco.tcl flow/corners.tcl
	$(LAYOUT_CMD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/eco.log

# ---------------------------------------------------------------------------
# Final database, netlist, parasitics and timing
# ---------------------------------------------------------------------------

$(FINAL_DIR)/$(DESIGN_TOP).odb $(FINAL_DIR)/$(DESIGN_TOP).def $(FINAL_DIR)/$(DESIGN_TOP).v &: \
    $(FLOW_DIR)/eco.odb flow/final.tcl
	mkdir -p $(FINAL_DIR)
	$(LAYOUT_CMD) flow/final.tcl 2>&1 | tee $(LOG_DIR)/final.log

# OpenROAD extracts from the DEF, as sign-off does
$(FINAL_DIR)/$(DESIGN_TOP).spef: $(FINAL_DIR)/$(DESIGN_TOP).def flow/final_parasitics.tcl
	openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit flow/final_parasitics.tcl 2>&1 | \
	    tee $(LOG_DIR)/final_parasitics.log
	test -s $@

$(FLOW_DIR)/reports/final_slack.txt: private THREADS = $(BACKEND_THREADS)
$(FLOW_DIR)/reports/final_slack.txt: $(FINAL_DIR)/$(DESIGN_TOP).odb $(FINAL_DIR)/$(DESIGN_TOP).spef \
    $(SDC_FILES) flow/final_timing.tcl flow/corners.tcl
	$(LAYOUT_CMD) flow/final_timing.tcl 2>&1 | tee $(LOG_DIR)/final_timing.log

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The SRAMs have no layout in the kit and stay black boxes
PYTHON_EXE  ?= python3
CELL_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_DIR)/$(DESIGN_TOP).gds: $(FINAL_DIR)/$(DESIGN_TOP).def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty '^fakeram' --out $@ 2>&1 | tee $(LOG_DIR)/gds.log

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# The layout tool draws no pictures, so OpenROAD renders the final DEF
$(FINAL_DIR)/$(DESIGN_TOP).png: $(FINAL_DIR)/$(DESIGN_TOP).def flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/final_picture.tcl 2>&1 | tee $(LOG_DIR)/final_picture.log
	test -s $@
	test -s $(FINAL_DIR)/$(DESIGN_TOP)_routing.png
