# ===========================================================================
# readback_database.tcl  pins and straps of the final database
# ===========================================================================

set check $::env(READBACK_DIR)

file mkdir $check
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]

set channel [open $check/abstract_db.txt w]
puts $channel "size [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]"
puts $channel "origin [$die xMin] [$die yMin]"

# Ports as placed
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts $channel "pin $name [$bterm getIoType] [$bterm getSigType]"
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel "shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# Supply straps of each layer, which the abstract offers as pins on the top
# one only
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      puts $channel "strap [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $channel
