# ===========================================================================
# eco_final.tcl  final database, DEF and netlist of the metal ECO
# ===========================================================================

set top       $::env(DESIGN_TOP)
set eco_dir   $::env(ECO_LAYOUT_DIR)
set final_dir $eco_dir/final

file mkdir $final_dir
read_db $eco_dir/patch/$top.odb
source eco/eco_wires.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Wires of the changed nets
# ---------------------------------------------------------------------------

# The routing session held the other nets as special wires, so only the
# changed nets' wires are taken from it into the patched database, where
# every other wire is still the base's own
set wires [read_wires $eco_dir/route/wires.txt]
dict for {name lines} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "routed net $name is not in the patched database"
  }
  build_wire $net $lines
}

# The rebuilt wires must read back as the router wrote them
write_wires $final_dir/wires_check.txt [lmap name [dict keys $wires] {$block findNet $name}]
if {[read_wires $final_dir/wires_check.txt] ne $wires} {
  error "rebuilt wires differ from the routed ones"
}
file delete $final_dir/wires_check.txt
puts "ECO final: wires of [dict size $wires] nets rebuilt"

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------

write_db  $final_dir/$top.odb
write_def $final_dir/$top.def

# Taps and fillers carry no logic and stay out of the netlist
write_verilog -remove_cells {TAPCELL* FILLER*} $final_dir/$top.v
