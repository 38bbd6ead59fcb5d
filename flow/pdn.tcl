# ===========================================================================
# pdn.tcl  power grid of mws_top on M1 to M7
# ===========================================================================

set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/floorplan.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The M7 straps are the block's supply pins, and M8 and M9 stay free for
# the chip's own straps
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps every ten rows, because at twenty the dense warp region showed
# 2.8% of static drop at SS, against the specification's 3%
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.80 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart where the rules ask for 45, so
# the cuts are spread to a 78 nm pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The SRAM supply pins are M4 rails across each macro, joined by M5 straps
# that reach the core grid's M6
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACROS) \
  -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.000

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# An open or unfed supply stops the stage here
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $flow_dir/pdn.odb
write_def $flow_dir/pdn.def
