# ===========================================================================
# scan.mk  scan netlist and shift simulation of mws_top
# ===========================================================================

SCAN_DIR     := $(FLOW_DIR)/scan
SCAN_SIM_DIR := build/scan
# The simulation reads the final netlist, after the clock trees, the repair
# and the ECO, without taps and fillers
SCAN_NETLIST := $(FLOW_DIR)/final/$(DESIGN_TOP).v

.PHONY: scan-netlist scan-sim scan-sim-broken

# The chains are stitched inside the placement step
$(FLOW_DIR)/place.odb: flow/scan_stitch.tcl

scan-netlist: $(SCAN_DIR)/place.v

$(SCAN_DIR)/place.v: $(FLOW_DIR)/place.odb flow/scan_netlist.tcl
	mkdir -p $(FLOW_DIR)/logs
	$(LAYOUT_CMD) flow/scan_netlist.tcl 2>&1 | tee $(FLOW_DIR)/logs/scan_netlist.log
	test -s $@

# Every chain of the final netlist flushed in shift mode from scan_in to
# scan_out, in four states, so that each flop's unknown start must leave
# the chain as well. The chain list comes from the stitching step.
scan-sim: $(SCAN_NETLIST)
	bash scripts/scan_sim.sh "$(SIM_CMD)" $(SCAN_NETLIST) $(SCAN_DIR)/chains.txt \
	    $(SCAN_SIM_DIR)/final

# The simulation must fail on a netlist with one scan connection swapped,
# in exactly the chain that holds it. Its log goes to a file, so that its
# closing line is not read as the test result of the run.
scan-sim-broken: $(SCAN_NETLIST)
	mkdir -p $(SCAN_SIM_DIR)
	python3 scripts/scan_break.py $(SCAN_NETLIST) $(SCAN_DIR)/chains.txt \
	    $(SCAN_DIR)/final_broken.v --chain 3
	! bash scripts/scan_sim.sh "$(SIM_CMD)" $(SCAN_DIR)/final_broken.v $(SCAN_DIR)/chains.txt \
	    $(SCAN_SIM_DIR)/broken > $(SCAN_SIM_DIR)/broken.log
	grep -q '^chain  3 .*FAIL$$' $(SCAN_SIM_DIR)/broken.log
	grep -qx '15 passed, 1 failed' $(SCAN_SIM_DIR)/broken.log
