# ===========================================================================
# clock_breakdown.tcl  insertion delay of core_clk split by stage
# ===========================================================================

# Walks the clock network of CLOCK_NAME from its port and splits each
# register's arrival at SS and FF into the stages of its path: the trunk
# up to the first branch of the register's region, the tree before the
# first clock gate, the unit gate, the tree between the gates, the bank
# gate, the tree below the gates, and the leaf (last cell and its wire).
# Wire and cell delay are kept apart in every stage. Each arrival is the
# mean of the early and the late one, so the timing derates cancel. Regions
# are the floorplan's, by the register's x.

set layout $::env(CLOCK_LAYOUT)
set clock  $::env(CLOCK_NAME)
set spef   [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach file [list $layout {*}$spef flow/floorplan.tcl] {
  if {![file exists $file]} {
    puts "breakdown: $file does not exist"
    exit 1
  }
}

read_db $layout
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

set channel [open flow/floorplan.tcl]
set text [read $channel]
close $channel
if {![regexp -line {^set region_plan \{([^\}]*)\}} $text -> region_plan]} {
  puts "breakdown: flow/floorplan.tcl sets no region_plan"
  exit 1
}
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set plan_width 0.0
foreach {region width} $region_plan {
  set plan_width [expr {$plan_width + $width}]
}
set region_names {}
set x $core_x0
foreach {region width} $region_plan {
  set x [expr {$x + $width * $core_width / $plan_width}]
  lappend region_names $region
  set region_end($region) $x
}

proc region_of {inst} {
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $::dbu}]
  foreach region $::region_names {
    if {$x < $::region_end($region)} {
      return $region
    }
  }
  return [lindex $::region_names end]
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

proc arrival {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 2 [get_pins $pin_name]]
  if {![regexp "\\($::clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts "breakdown: no arrival of $::clock at $pin_name at $corner"
    exit 1
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ---------------------------------------------------------------------------
# Walk of the network
# ---------------------------------------------------------------------------

# Each register gets its path as a list of cells, each cell as
# {name kind input_pin output_pin}, kinds being buffer and gate.
set paths [dict create]
set port_net [[$block findBTerm $clock] getNet]
set stack [list [list $port_net {}]]
while {[llength $stack] > 0} {
  lassign [lindex $stack end] net path
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      dict set paths [pin_name $iterm] [list $inst $path]
      continue
    }
    if {[string match ICG* $master_name]} {
      set kind gate
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
      set kind buffer
      set output [$inst findITerm Y]
    } else {
      puts "breakdown: $master_name [$inst getName] on the clock network is neither buffer nor gate"
      exit 1
    }
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set cell [list [$inst getName] $kind [pin_name $iterm] [pin_name $output]]
    lappend stack [list [$output getNet] [concat $path [list $cell]]]
  }
}
if {[dict size $paths] == 0} {
  puts "breakdown: $clock reaches no register"
  exit 1
}

# The region's first branch is the last cell that every path of the
# region passes through
foreach region $region_names {
  set common($region) {}
  set seen($region) 0
}
dict for {pin entry} $paths {
  lassign $entry inst path
  set region [region_of $inst]
  dict set paths $pin [list $inst $path $region]
  if {!$seen($region)} {
    set common($region) $path
    set seen($region) 1
    continue
  }
  set shared 0
  foreach a $common($region) b $path {
    if {$a ne $b} {
      break
    }
    incr shared
  }
  set common($region) [lrange $common($region) 0 [expr {$shared - 1}]]
}

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

set stages {trunk pre_gate unit_gate between_gates bank_gate below_gates leaf}
set cache [dict create]

proc cached_arrival {pin corner} {
  if {![dict exists $::cache $corner $pin]} {
    dict set ::cache $corner $pin [arrival $pin $corner]
  }
  return [dict get $::cache $corner $pin]
}

foreach corner {slow fast} {
  foreach region [concat $region_names all] {
    set count($region) 0
    set total($region) 0.0
    set levels($region) 0
    foreach stage $stages {
      foreach part {wire cell} {
        set sum($region,$stage,$part) 0.0
      }
    }
  }
  dict for {pin entry} $paths {
    lassign $entry inst path region
    set trunk_cells [llength $common($region)]
    set gates 0
    set previous 0.0
    set index 0
    set last [expr {[llength $path] - 1}]
    foreach cell $path {
      lassign $cell name kind input output
      set in_time  [cached_arrival $input $corner]
      set out_time [cached_arrival $output $corner]
      if {$index < $trunk_cells} {
        set stage trunk
      } elseif {$kind eq "gate"} {
        incr gates
        set stage [expr {$gates == 1 ? "unit_gate" : "bank_gate"}]
      } elseif {$index == $last} {
        set stage leaf
      } else {
        set stage [lindex {pre_gate between_gates below_gates below_gates} $gates]
      }
      if {$kind eq "gate" && $index < $trunk_cells} {
        incr gates
      }
      foreach key [list $region all] {
        set sum($key,$stage,wire) [expr {$sum($key,$stage,wire) + $in_time - $previous}]
        set sum($key,$stage,cell) [expr {$sum($key,$stage,cell) + $out_time - $in_time}]
      }
      set previous $out_time
      incr index
    }
    set register_time [cached_arrival $pin $corner]
    set stage [expr {[llength $path] > 0 ? "leaf" : "trunk"}]
    foreach key [list $region all] {
      set sum($key,$stage,wire) [expr {$sum($key,$stage,wire) + $register_time - $previous}]
      incr count($key)
      set total($key) [expr {$total($key) + $register_time}]
      incr levels($key) [llength $path]
    }
  }

  set tag [dict get {slow SS fast FF} $corner]
  puts [format "breakdown: %s %s, mean ps per register, wire/cell" $clock $tag]
  set header [format "%-8s %6s %6s %6s" region count levels mean]
  foreach stage $stages {
    append header [format " %15s" $stage]
  }
  puts "breakdown: $header"
  foreach region [concat $region_names all] {
    if {$count($region) == 0} {
      continue
    }
    set n $count($region)
    set line [format "%-8s %6d %6.1f %6.1f" $region $n [expr {double($levels($region)) / $n}] \
      [expr {$total($region) / $n}]]
    foreach stage $stages {
      append line [format " %7.1f/%-7.1f" [expr {$sum($region,$stage,wire) / $n}] \
        [expr {$sum($region,$stage,cell) / $n}]]
    }
    puts "breakdown: $line"
  }
}

# Cells of each region's trunk, for the record
foreach region $region_names {
  set names {}
  foreach cell $common($region) {
    lappend names "[lindex $cell 0]([lindex $cell 1])"
  }
  puts "breakdown: trunk of $region: [llength $names] cells: [join $names { }]"
}
exit 0
