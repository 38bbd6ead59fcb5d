# ===========================================================================
# threshold_swap.tcl  SLVT swaps on the last setup misses
# ===========================================================================

# A cell on a path that still misses setup after the routed repairs takes
# the SLVT master of the same footprint, so no cell moves and no wire
# changes. Registers and clock gates keep theirs, because a new master
# changes the load on a clock leaf that was balanced before. A swap that
# leaves a path through the cell short of the hold margin at FF is taken
# back.

proc slvt_master {master} {
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} name]} {
    return ""
  }
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

proc path_instances {path} {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  return $names
}

proc swap_instance {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set lib_cell [get_lib_cells */$master]
  replace_cell [get_cells $name] $lib_cell
  return [[$inst getMaster] getName]
}

proc threshold_swap {setup_target hold_target passes} {
  set swapped [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
                 -group_path_count 500 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    set count 0
    foreach path $paths {
      foreach name [path_instances $path] {
        if {[dict exists $swapped $name]} {
          continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
          continue
        }
        set old [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} $old]} {
          continue
        }
        set new [slvt_master $old]
        if {$new eq ""} {
          continue
        }
        swap_instance $name $new
        dict set swapped $name $old
        incr count
      }
    }
    puts [format "Threshold swap, pass %d: %d paths under %.1f ps, %d cells to SLVT, setup WNS %.1f ps" \
            $pass [llength $paths] $setup_target $count [worst_slack max]]
    if {$count == 0} {
      break
    }
  }

  # Swaps that cost hold are taken back
  set undone 0
  dict for {name old} $swapped {
    set inst [get_cells $name]
    set worst ""
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set value [get_property $pin slack_min]
      if {[string is double -strict $value] && ($worst eq "" || $value < $worst)} {
        set worst $value
      }
    }
    if {$worst ne "" && $worst < $hold_target} {
      swap_instance $name $old
      dict unset swapped $name
      incr undone
    }
  }
  puts [format "Threshold swap: %d cells kept on SLVT, %d taken back for hold, setup WNS %.1f ps, hold WNS %.1f ps" \
          [dict size $swapped] $undone [worst_slack max] [worst_slack min]]
  return [dict size $swapped]
}
