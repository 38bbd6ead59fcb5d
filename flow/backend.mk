# ===========================================================================
# backend.mk  clock tree, routing and final views of mws_top
# ===========================================================================

BACKEND_THREADS    ?= 8
FINAL_DIR          := $(FLOW_DIR)/final

# Worst setup slack on the global routes at which detailed routing starts
ROUTE_SETUP_BAR_PS ?= -50

export ROUTE_SETUP_BAR_PS

# Threshold of the clock cells (plan, section 13): cell delay is 85% of the
# insertion delay, and SLVT cells are 16% faster at SS
CLOCK_CELL_VT      ?= SL
# Cells of the core_clk trunk: its repeaters and the region taps
CLOCK_TRUNK_BUFFER ?= BUFx24_ASAP7_75t_$(CLOCK_CELL_VT)
CLOCK_TAP_BUFFER   ?= BUFx16f_ASAP7_75t_$(CLOCK_CELL_VT)
# Greatest step between trunk repeaters (plan, section 13)
CLOCK_TRUNK_SPACING_UM ?= 190

# Legs of cfg_clk's line, east and back, and their length
CLOCK_CFG_SEGMENTS         ?= 2
CLOCK_CFG_SEGMENT_UM       ?= 185
# Pads in front of early taps, and the delay of one at SS that sets their
# count
CLOCK_PAD_BUFFER           ?= BUFx4_ASAP7_75t_$(CLOCK_CELL_VT)
CLOCK_PAD_DELAY_PS         ?= 20
# Kinds that may end a chain, with their delay against the plain pad at SS
# from the SLVT Liberty (20 ps input slew, 3 fF): BUFx5 22.6 ps and BUFx6f
# 16.9 ps against BUFx4's 25.9 ps
CLOCK_PAD_TRIMS            ?= BUFx5 -3.3 BUFx6f -9.0
# Target of each region's branches above the region's mean
CLOCK_GROUP_OFFSET_PS      ?= 8

export CLOCK_CELL_VT CLOCK_TRUNK_BUFFER CLOCK_TAP_BUFFER CLOCK_TRUNK_SPACING_UM CLOCK_PAD_BUFFER CLOCK_PAD_DELAY_PS \
       CLOCK_GROUP_OFFSET_PS CLOCK_CFG_SEGMENTS CLOCK_CFG_SEGMENT_UM CLOCK_PAD_TRIMS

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
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb $(SDC_FILES) flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl \
    flow/corners.tcl \
    $(CLOCK_TRUNK_ROUTING)
	mkdir -p $(FLOW_DIR)/reports $(LOG_DIR)
	$(LAYOUT_CMD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/cts.log

$(FLOW_DIR)/route.odb: private THREADS = $(BACKEND_THREADS)
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/cts.odb flow/route.tcl flow/corners.tcl
	$(LAYOUT_CMD) flow/route.tcl 2>&1 | tee $(LOG_DIR)/route.log

# Timing repair on the routed wires, with the touched nets routed again
$(FLOW_DIR)/eco.odb: private THREADS = $(BACKEND_THREADS)
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb $(SDC_FILES) flow/eco.tcl flow/clock_balance.tcl flow/corners.tcl \
    flow/threshold_swap.tcl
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
