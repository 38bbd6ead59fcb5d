# ===========================================================================
# views.tcl  abstract, parasitics and timing views of mws_top
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set top      $::env(DESIGN_TOP)
set view     $::env(VIEW)
set view_dir $::env(VIEW_DIR)

file mkdir $view_dir
read_db $::env(VIEW_DATABASE)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Every layer that the block uses, M1 to M7, is blocked over the whole die,
# so the chip routes over the block only on M8 and M9.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  exit
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

if {$view eq "parasitics"} {
  set rules $platform/rcx_patterns.rules
  if {![file exists $rules]} {
    error "extraction rules $rules not found"
  }
  extract_parasitics -ext_model_file $rules
  write_spef $view_dir/$top.spef
  exit
}

# ---------------------------------------------------------------------------
# Timing model of one corner
# ---------------------------------------------------------------------------

# One corner a session, because with several corners loaded the model of
# the fast corner takes the slow clock-to-output
set corner [dict get {ss SS tt TT ff FF} $view]
set lib_dir $platform/lib/NLDM

foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAMs have a typical view only, which stands in at every corner
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# The port budgets are placed against the mean clock arrival, so the
# parasitics come ahead of the constraints
read_spef $::env(VIEW_SPEF)

# The chip drives the ports with cells of its own, and a driver in the
# model would be counted into every arc, the clock ports' included. The
# functional constraints are therefore read with set_driving_cell skipped,
# and are otherwise those of sign-off.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

set model $view_dir/${top}_${view}.lib
write_timing_model -library_name ${top}_${view} -cell_name $top $model

# ---------------------------------------------------------------------------
# Model header
# ---------------------------------------------------------------------------

set channel [open $model r]
set text [read $channel]
close $channel

set channel [open $model w]
puts $channel "/*"
puts $channel " * $top at the $corner corner, written by flow/views.tcl from the routed"
puts $channel " * database and its extracted parasitics, in functional mode."
puts $channel " * The SRAM macros have a typical view only, which stands in at this"
puts $channel " * corner, so every arc through an SRAM is an estimate."
puts $channel " * The input ports have no driving cell in the constraints of this model."
puts $channel " */"
puts -nonewline $channel $text
close $channel
