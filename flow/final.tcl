# ===========================================================================
# final.tcl  fill, final database and netlist of mws_top
# ===========================================================================

set flow_dir  $::env(FLOW_DIR)
set final_dir $flow_dir/final
set top       $::env(DESIGN_TOP)

file mkdir $final_dir

read_db $flow_dir/eco.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fillers only, because decap cells placed after routing can break
# the spacing to the wires. Each threshold flavor has its own implant, so
# every gap takes a filler of the flavor beside it.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced != 0} {
  error "$unplaced instances are not placed"
}

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------

write_db  $final_dir/$top.odb
write_def $final_dir/$top.def

# Taps and fillers carry no logic and stay out of the netlist
write_verilog -remove_cells {TAPCELL* FILLER*} $final_dir/$top.v
