# ===========================================================================
# eco_map.tcl  gatesyn mapping of an ECO cone onto spare kinds
# ===========================================================================

set lib_dir $env(PLATFORM_DIR)/lib/NLDM

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The spares are RVT cells, so only the RVT libraries are read
read_liberty [list \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz]

set spare_cells {
  INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1
  AOI22x1 OAI22x1 XOR2x1 XNOR2x1 AO22x1 TIEHIx1 TIELOx1
}
# Kinds that ran short near the cone's sink are barred as well
set short_cells {}
if {[info exists env(ECO_CONE_BARRED)]} {
  set short_cells $env(ECO_CONE_BARRED)
}
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_property $cell name]
  if {![regsub {_ASAP7_75t_R$} $name {} kind] || $kind ni $spare_cells || $kind in $short_cells} {
    lappend barred $name
  }
}
set_dont_use $barred

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer -none

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

read_rtl -top $env(ECO_CONE_TOP) $env(ECO_CONE_FILE)

synthesize -goal area

write_netlist $env(ECO_CONE_NETLIST)
report_cell_usage
