# ============================================================================
# pdn.tcl  Power grid of the top, M8 and M9 mesh over tiles and SRAMs
# ============================================================================

# Connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps and the M8/M9 mesh, with the supply pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Bump sites for the drop analysis, one 50 um grid per rail, each on a
# crossing of its own M8 and M9 straps: VDD at (6.28 + 50i, 6.28 + 50j) um
# and VSS at (28.08 + 50i, 28.08 + 50j) um. The straps repeat every 12.5 um,
# so the sites stay on them whatever the die size.

# The stacked vias through M6 and M7 and those between M8 and M9 follow the
# deck's cut spacing, which pdngen's default arrays break
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps over their M4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x28} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078

# Tiles: their M5 supply pins straight up to the M8 straps
define_pdn_grid -name tile -voltage_domains CORE -macro -cells dwf_tile -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078
