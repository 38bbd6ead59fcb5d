# ===========================================================================
# eco_wires.tcl  wires of nets as text, held nets as special
# ===========================================================================

# Opcodes of odb's wire decoder
set ::wire_ops {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END}

# ---------------------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------------------

# Every shape of the net's wire becomes a special box, so that the router
# keeps off it and neither the global nor the detailed router takes the
# net up again. Boxes are ROUTED, because FIXED wires stall the router.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# ---------------------------------------------------------------------------
# Wires as text
# ---------------------------------------------------------------------------

# One line a decoder step: the opcode, then its layer, via, pin or point.
# Junctions name the decoder's point numbers, which the rebuild maps to
# those of the new wire.
proc wire_text {net} {
  set lines [list [list net [$net getName]]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lines
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [lindex $::wire_ops [$decoder next]]
    switch $op {
      PATH {
        lappend lines [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      JUNCTION {
        lappend lines [list JUNCTION [$decoder getJunctionValue] [[$decoder getLayer] getName] \
          [$decoder getWireType]]
      }
      SHORT - VWIRE {
        lappend lines [list $op [$decoder getJunctionValue] [[$decoder getLayer] getName] \
          [$decoder getWireType]]
      }
      POINT {
        lappend lines [list POINT {*}[$decoder getPoint] [$decoder getJunctionId]]
      }
      POINT_EXT {
        lappend lines [list POINT_EXT {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      VIA {
        lappend lines [list VIA [[$decoder getVia] getName] [$decoder getJunctionId]]
      }
      TECH_VIA {
        lappend lines [list TECH_VIA [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      }
      RECT {
        lappend lines [list RECT {*}[$decoder getRect]]
      }
      ITERM {
        set iterm [$decoder getITerm]
        lappend lines [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM {
        lappend lines [list BTERM [[$decoder getBTerm] getName]]
      }
      RULE {
        lappend lines [list RULE [[[$decoder getRule] getNonDefaultRule] getName]]
      }
      END {
        break
      }
    }
  }
  return $lines
}

# ---------------------------------------------------------------------------
# Wires from text
# ---------------------------------------------------------------------------

# A path's rule follows it in the text but opens it in the encoder, so
# each path is begun only once the next line is known.
# The rule is named by its non-default rule and taken on the path's layer.
proc begin_path {encoder block path rule junctions} {
  lassign $path op first second third
  set tech [ord::get_db_tech]
  if {$op eq "PATH"} {
    set layer [$tech findLayer $first]
    set arguments [list $layer $second]
  } else {
    set layer [$tech findLayer $second]
    if {$op eq "JUNCTION"} {
      set arguments [list [dict get $junctions $first] $third]
    } else {
      set arguments [list [dict get $junctions $first] $layer $third]
    }
  }
  if {$rule ne ""} {
    set nondefault [$block findNonDefaultRule $rule]
    if {$nondefault eq "NULL"} {
      set nondefault [$tech findNonDefaultRule $rule]
    }
    lappend arguments [$nondefault getLayerRule $layer]
  }
  set command [dict get {PATH newPath JUNCTION newPath SHORT newPathShort VWIRE newPathVirtualWire} $op]
  $encoder $command {*}$arguments
}

proc build_wire {net lines} {
  set block [$net getBlock]
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength $lines]} {
    return
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  set path {}
  set rule ""
  foreach line $lines {
    set op [lindex $line 0]
    if {$op in {PATH JUNCTION SHORT VWIRE}} {
      set path $line
      set rule ""
      continue
    }
    if {$op eq "RULE"} {
      set rule [lindex $line 1]
      continue
    }
    if {$path ne ""} {
      begin_path $encoder $block $path $rule $junctions
      set path {}
    }
    switch $op {
      POINT {
        lassign $line - x y id
        dict set junctions $id [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $line - x y extension id
        dict set junctions $id [$encoder addPoint $x $y $extension]
      }
      VIA {
        lassign $line - name id
        dict set junctions $id [$encoder addVia [$block findVia $name]]
      }
      TECH_VIA {
        lassign $line - name id
        dict set junctions $id [$encoder addTechVia [$tech findVia $name]]
      }
      RECT {
        $encoder addRect {*}[lrange $line 1 4]
      }
      ITERM {
        $encoder addITerm [[$block findInst [lindex $line 1]] findITerm [lindex $line 2]]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [lindex $line 1]]
      }
    }
  }
  $encoder end
}

proc write_wires {file nets} {
  set channel [open $file w]
  foreach net $nets {
    foreach line [wire_text $net] {
      puts $channel $line
    }
  }
  close $channel
}

# Returns a dictionary from each net's name to its lines
proc read_wires {file} {
  set wires [dict create]
  set channel [open $file]
  set name ""
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "net"} {
      set name [lindex $line 1]
      dict set wires $name {}
    } else {
      dict lappend wires $name $line
    }
  }
  close $channel
  return $wires
}
