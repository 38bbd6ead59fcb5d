# ===========================================================================
# eco_patch.tcl  connection changes of the metal ECO on mws_top
# ===========================================================================

set top       $::env(DESIGN_TOP)
set base_dir  $::env(ECO_BASE_DIR)
set patch_dir $::env(ECO_LAYOUT_DIR)/patch

file mkdir $patch_dir
read_db $base_dir/$top.odb

set block [ord::get_db_block]

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "instance $inst_name has no pin $pin"
  }
  return $iterm
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# Spare gates and some nets carry dont_touch, under which odb refuses a
# new connection. The mark is lifted for the edit alone.
proc with_touch {objects body} {
  set marks {}
  foreach object $objects {
    lappend marks [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  uplevel 1 $body
  foreach object $objects mark $marks {
    $object setDoNotTouch $mark
  }
}

# ---------------------------------------------------------------------------
# Base state
# ---------------------------------------------------------------------------

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

# Rows are tab separated after a header line: net_create NET,
# pin_connect INSTANCE PIN NET, pin_disconnect INSTANCE PIN and
# inst_rename INSTANCE NEWNAME
set changed [dict create]
set renamed [dict create]
set channel [open $::env(ECO_CONNECTIONS)]
gets $channel header
set row 1
while {[gets $channel line] >= 0} {
  incr row
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  lassign $fields action first second third
  switch -- $action {
    net_create {
      if {[$block findNet $first] ne "NULL"} {
        error "row $row: net $first exists"
      }
      odb::dbNet_create $block $first
      dict set changed $first 1
    }
    pin_connect {
      set iterm [find_iterm $first $second]
      set net [find_net $third]
      set old [$iterm getNet]
      set objects [list [$iterm getInst] $net]
      if {$old ne "NULL"} {
        lappend objects $old
        dict set changed [$old getName] 1
      }
      with_touch $objects {
        if {$old ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      dict set changed $third 1
    }
    pin_disconnect {
      set iterm [find_iterm $first $second]
      set old [$iterm getNet]
      if {$old eq "NULL"} {
        error "row $row: $first/$second is not connected"
      }
      with_touch [list [$iterm getInst] $old] {
        $iterm disconnect
      }
      dict set changed [$old getName] 1
    }
    inst_rename {
      set inst [find_inst $first]
      if {[$block findInst $second] ne "NULL"} {
        error "row $row: instance $second exists"
      }
      if {![$inst rename $second]} {
        error "row $row: $first could not be renamed $second"
      }
      dict set renamed $second $first
    }
    default {
      error "row $row: unknown change '$action'"
    }
  }
}
close $channel

# ---------------------------------------------------------------------------
# Base cells unchanged
# ---------------------------------------------------------------------------

# Renamed cells are compared under their base names
set cells_after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  dict set cells_after $name [cell_state $inst]
}
if {$cells_after ne $cells_before} {
  error "the connection changes added, removed, moved or resized cells"
}

# ---------------------------------------------------------------------------
# Changed nets
# ---------------------------------------------------------------------------

# Every net that gained or lost a pin loses its wires and is routed whole
set report [open $patch_dir/changed_nets.txt w]
set clocks 0
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set pins [llength [$net getITerms]]
  incr pins [llength [$net getBTerms]]
  puts $report [format "%s\t%s\t%d" $name [$net getSigType] $pins]
  if {[$net getSigType] eq "CLOCK"} {
    incr clocks
  }
}
close $report
puts "ECO: [dict size $changed] nets changed, $clocks of them clock nets, [dict size $renamed] cells renamed"

write_db  $patch_dir/$top.odb
write_def $patch_dir/$top.def
