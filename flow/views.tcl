# ===========================================================================
# views.tcl  abstract, netlist and timing views of mws_top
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
# Netlists
# ---------------------------------------------------------------------------

# The full netlist keeps taps and fillers for layout comparison, and the
# simulation netlist leaves out these cells, which carry no logic
if {$view eq "netlist"} {
  write_verilog $view_dir/$top.v
  write_verilog -remove_cells {TAPCELL* FILLER*} $view_dir/${top}_sim.v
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
# Arcs through an SRAM
# ---------------------------------------------------------------------------

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}

proc any_macro {pins macros} {
  foreach pin $pins {
    if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
      return 1
    }
  }
  return 0
}

# A data port is marked where any path of its arcs starts or ends at an
# SRAM pin. A clock port is marked where it clocks an SRAM, since its
# minimum period and pulse width then cover the SRAM's own checks.
set estimates {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    dict set clock_ports $port 1
    if {[any_macro [all_registers -clock $clock -clock_pins] $macros]} {
      dict set estimates $port "minimum_period min_pulse_width"
    }
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} {
    continue
  }
  if {[any_macro [get_fanout -from $port -endpoints_only] $macros]} {
    dict set estimates $name "every arc"
  }
}
foreach port [all_outputs] {
  if {[any_macro [get_fanin -to $port -startpoints_only] $macros]} {
    dict set estimates [get_full_name $port] "every arc"
  }
}

# ---------------------------------------------------------------------------
# Model header and marks
# ---------------------------------------------------------------------------

set channel [open $model r]
set text [read $channel]
close $channel

set marked 0
set lines {}
foreach line [split $text "\n"] {
  lappend lines $line
  if {[regexp {^\s*library\s*\(} $line]} {
    lappend lines "  define (sram_estimate, pin, string);"
  }
  if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent name] && [dict exists $estimates $name]} {
    lappend lines "$indent  sram_estimate : \"[dict get $estimates $name]\";"
    incr marked
  }
}
if {$marked != [dict size $estimates]} {
  error "marked $marked pins of [dict size $estimates] with arcs through an SRAM"
}

set channel [open $model w]
puts $channel "/*"
puts $channel " * $top at the $corner corner, written by flow/views.tcl from the routed"
puts $channel " * database and its extracted parasitics, in functional mode."
puts $channel " * The SRAM macros have a typical view only, which stands in at this"
puts $channel " * corner, so every arc through an SRAM is an estimate. Such pins carry"
puts $channel " * the attribute sram_estimate, which names the arcs. They are:"
dict for {name arcs} $estimates {
  puts $channel " *   [format %-24s $name] $arcs"
}
if {![dict size $estimates]} {
  puts $channel " *   none"
}
puts $channel " * The input ports have no driving cell in the constraints of this model."
puts $channel " */"
puts -nonewline $channel [join $lines "\n"]
close $channel
