# SUPPLIES
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# Rails on M1 and M2, M5 over the logic, M6 at half the stock density so that the core clock
# trunk finds free tracks, M7 every 10.8 um, then a mesh of M8 and M9 for the bumps.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {10.8} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.544} -pitch {10.8} -offset {2.0}

# Each M8 and M9 pair is a ground strap and a supply strap 3.2 um apart, the ground one first.
# The pairs are centred at y = 6.0 + 12.5 j and x = 11.15 + 12.5 j from the 1.08 um core edge,
# so that the bump rows (y = 31 and 81) and bump columns (x = 11.15 + 25 k) lie on a crossing of
# both rails' straps, and the last column stands 11 um from the east edge.
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {1.6} -pitch {12.5} -offset {3.32}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {1.6} -pitch {12.5} -offset {8.47}

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, under the 45 nm that the rules ask.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid {core} -layers {M7 M8}
# The default V8 arrays break the spacing of the GDS wires.
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins are M4 rows. Over each macro the core M5 straps give way to straps at
# twice their density, with a via array at every crossing of a supply row.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.6}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
