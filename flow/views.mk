# ===========================================================================
# views.mk  hand-off views of mws_top
# ===========================================================================

VIEW_CORNERS := ss tt ff
VIEW_FILES   := $(FINAL_DIR)/$(DESIGN_TOP).lef $(FINAL_DIR)/$(DESIGN_TOP).spef \
                $(VIEW_CORNERS:%=$(FINAL_DIR)/$(DESIGN_TOP)_%.lib)

VIEW_DATABASE := $(FINAL_DIR)/$(DESIGN_TOP).odb
VIEW_DIR      := $(FINAL_DIR)
VIEW_SPEF     := $(FINAL_DIR)/$(DESIGN_TOP).spef

export VIEW_DATABASE VIEW_DIR VIEW_SPEF

.PHONY: views

views: $(VIEW_FILES)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

$(FINAL_DIR)/$(DESIGN_TOP).lef: $(VIEW_DATABASE) flow/views.tcl
	mkdir -p $(LOG_DIR)
	VIEW=abstract $(LAYOUT_CMD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_abstract.log
	test -s $@

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------

# Each corner runs in a session of its own
$(FINAL_DIR)/$(DESIGN_TOP)_%.lib: $(VIEW_DATABASE) $(VIEW_SPEF) $(SDC_FILES) flow/views.tcl
	mkdir -p $(LOG_DIR)
	VIEW=$* $(LAYOUT_CMD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_$*.log
	test -s $@
