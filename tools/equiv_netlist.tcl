# ===========================================================================
# equiv_netlist.tcl  netlist copy for the eqcheck run
# ===========================================================================
#
# Usage: tclsh tools/equiv_netlist.tcl NETLIST COPY [broken]

proc fail {message} {
  puts stderr "equiv_netlist: $message"
  exit 1
}

if {[llength $argv] < 2} {
  fail "usage: tclsh tools/equiv_netlist.tcl NETLIST COPY \[broken\]"
}
lassign $argv source_file target_file variant

set channel [open $source_file r]
set lines [split [read $channel] \n]
close $channel

# ---------------------------------------------------------------------------
# Module header without scan_out
# ---------------------------------------------------------------------------

set header_end [lsearch -regexp $lines {\);\s*$}]
if {![string match "module *" [lindex $lines 0]] || $header_end < 0} {
  fail "no module header in $source_file"
}

set ports {}
foreach line [lrange $lines 0 $header_end] {
  if {[string trim $line " ,);"] ne "scan_out"} {
    lappend ports [string trimright $line " ,);"]
  }
}
set header "[join $ports ",\n"]);"

# ---------------------------------------------------------------------------
# Statements
# ---------------------------------------------------------------------------

set statements {}
set pending ""
foreach line [lrange $lines [expr {$header_end + 1}] end] {
  if {$pending eq "" && [string trim $line] in {endmodule ""}} {
    lappend statements $line
    continue
  }
  if {$pending ne ""} {
    append pending \n
  }
  append pending $line
  if {[regexp {;\s*$} $line]} {
    lappend statements $pending
    set pending ""
  }
}
if {[string trim $pending] ne ""} {
  fail "statement without an end in $source_file"
}

# The port stays as a wire, so its drivers are left in place
set declaration [lsearch -regexp $statements {^\s*output\s+(\[\d+:\d+\]\s+)?scan_out;}]
if {$declaration < 0} {
  fail "no scan_out output in $source_file"
}
lset statements $declaration [regsub {output} [lindex $statements $declaration] wire]

# ---------------------------------------------------------------------------
# Gate to break
# ---------------------------------------------------------------------------

# The broken copy changes the first AND2 that reads a data or handshake
# input through port buffers alone. A gate next to a port shows its
# difference within a few cycles, where one deep in the solver took the
# search seven minutes to reach.
set port_nets [dict create]
foreach statement $statements {
  if {[regexp {^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+);} $statement -> port]
      && ![string match *_clk $port] && ![string match *_rst_n $port]
      && ![string match scan_* $port]} {
    dict set port_nets $port $port
  }
}

set buffers [dict create]
foreach statement $statements {
  if {[regexp {^\s*BUF\S+\s} $statement]
      && [regexp {\.A\(([^()]*)\)} $statement -> input]
      && [regexp {\.Y\(([^()]*)\)} $statement -> output]} {
    dict lappend buffers [regsub {\[\d+\]$} $input ""] $input $output
  }
}

set reached [dict keys $port_nets]
while {[llength $reached] > 0} {
  set next {}
  foreach net $reached {
    if {![dict exists $buffers $net]} {
      continue
    }
    foreach {input output} [dict get $buffers $net] {
      if {($input eq $net || [regsub {\[\d+\]$} $input ""] eq $net)
          && ![dict exists $port_nets $output]} {
        dict set port_nets $output [dict get $port_nets $net]
        lappend next $output
      }
    }
  }
  set reached $next
}

set broken_index -1
if {$variant eq "broken"} {
  set index 0
  foreach statement $statements {
    if {[regexp {^\s*AND2x\d+_ASAP7_75t_\S+\s+(\S+)} $statement -> instance]} {
      foreach pin {A B} {
        if {![regexp "\\.$pin\\((\[^()\]*)\\)" $statement -> net]} {
          continue
        }
        if {![dict exists $port_nets $net]} {
          set net [regsub {\[\d+\]$} $net ""]
        }
        if {[dict exists $port_nets $net]} {
          set broken_index $index
          set broken_port  [dict get $port_nets $net]
          break
        }
      }
    }
    if {$broken_index >= 0} {
      break
    }
    incr index
  }
  if {$broken_index < 0} {
    fail "no AND2 gate reads an input port through buffers alone"
  }
  lset statements $broken_index \
    [regsub {AND2(x\d+_ASAP7_75t_)} [lindex $statements $broken_index] {OR2\1}]
}

# ---------------------------------------------------------------------------
# Open scan inputs
# ---------------------------------------------------------------------------

# Before the chains are stitched, SI of every scan flop is open. eqcheck
# refuses an open input even where scan_en holds it unread, so the copy
# ties it low.
set tied 0
set index 0
foreach statement $statements {
  if {[regexp {^\s*SDFH\S+\s} $statement] && ![string match "*.SI(*" $statement]} {
    lset statements $index [regsub {\);\s*$} $statement ",\n    .SI(1'b0));"]
    incr tied
  }
  incr index
}

set channel [open $target_file w]
puts $channel $header
puts -nonewline $channel [join $statements \n]
close $channel

puts "equiv_netlist: $target_file written, $tied open scan inputs tied low"
if {$variant eq "broken"} {
  puts "equiv_netlist: AND2 $instance on port $broken_port changed to OR2"
}
