# ===========================================================================
# shift.awk  one clock-to-output table of a timing model 40 ps later
# ===========================================================================

# The first rising_edge arc of m_pix_tvalid, its cell_rise table. The
# script exits 1 when the table is not found, so a renamed port can't pass
# the bad case unshifted.
/^ *pin\(/                          { pin = ($0 ~ /pin\("m_pix_tvalid"\)/) }
pin && /timing_type : rising_edge;/ { arc = !done }
arc && /cell_rise\(/                { table = 1 }

table && /values\(/ { shifting = 1 }

shifting {
  rest = $0
  line = ""
  while (match(rest, /-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?/)) {
    line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) + 40.0)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
  if ($0 ~ /\);/) {
    shifting = table = arc = 0
    done = 1
  }
}

{ print }

END { exit !done }
