# ===========================================================================
# lef_bad.awk  hand-off abstract with four faults
# ===========================================================================

# One VDD strap missing, core_clk a plain signal, M2 open and M8 blocked
/^  PIN VDD/          { in_vdd = 1 }
/^  END VDD/          { in_vdd = 0 }
in_vdd && /^ +RECT / && !dropped { dropped = 1; next }

/^  PIN core_clk/     { in_clock = 1 }
/^  END core_clk/     { in_clock = 0 }
in_clock && /USE CLOCK/ { sub(/USE CLOCK/, "USE SIGNAL") }

/^  OBS/              { in_obs = 1; print; print "    LAYER M8 ;"; print "     RECT 0 0 10 10 ;"; next }
in_obs && /LAYER/     { layer = $2 }
in_obs && /^ +RECT / && layer == "M2" { next }

{ print }
