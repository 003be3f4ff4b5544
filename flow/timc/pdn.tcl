# =============================================================================
# pdn.tcl  Top power grid from M1 rails to M9 bumps
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# These are the extraction rules' figures, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# Rails on M1 and M2 under the top's rows, M5 straps across them between the
# macros, M6 and M7 straps over the whole core, and M8 and M9 meshes for the
# bumps. Each rail's bumps stand 50 um
# apart over 16 um pads, and the M9 pitch puts two straps of each rail under
# every pad.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.12  -pitch 5.4  -offset 2.16
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.288 -pitch 5.4  -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stacked M6 to M7 cuts and M8 to M9 cuts break the deck's via spacing at
# the tool's default pitch, so both are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
# A lane's supply pins are its M5 straps, which the core grid's M6 straps
# cross.
define_pdn_grid -name lanes -macro -cells timc_lane -voltage_domains CORE

add_pdn_connect -grid lanes -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# The SRAMs' supply pins are M4 bars across the macro, so each gets M5 straps
# down to them and up to the core grid's M6.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeregfile_128x64 fakeram_256x64} \
    -voltage_domains CORE -halo 1.0

add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.24 -pitch 2.16 -offset 0.54

add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
