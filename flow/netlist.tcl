# ===========================================================================
# netlist.tcl  Verilog netlist of one layout stage
# ===========================================================================

set flow_dir $::env(FLOW_DIR)
set stage    $::env(NETLIST_STAGE)

read_db $flow_dir/$stage.odb
source flow/libraries.tcl

# Taps and fill have no function, so they are left out of the netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/$stage.v
