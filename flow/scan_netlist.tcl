# ===========================================================================
# scan_netlist.tcl  placed netlist of mws_top for the shift simulation
# ===========================================================================

set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/place.odb
source flow/libraries.tcl

# Physical cells have no function, so they stay out
file mkdir $flow_dir/scan
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/scan/place.v
