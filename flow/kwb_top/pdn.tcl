# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# TOP GRID
# The top's own cells get rails and M5 and M6 straps, M5 twice as dense as in
# a partition. M7 straps join M6 to the M8 and M9 mesh, whose M9 straps are
# the supply pins. The static drop of top run 8 was 10.5% against 1.2%, most
# of it along thin M9 and M8 straps 20 um apart and in M7 straps 10.8 um
# apart, so M7 is twice and M8 and M9 four times as dense, and wider. Vias
# above M6 take explicit cut pitches, since the default arrays break the via
# spacing rules of the kit.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.096} -pitch {5.4} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {2.0} -spacing {0.5} -pitch {5.0} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M9} -width {2.0} -spacing {0.5} -pitch {5.0} -offset {2.0}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# PARTITIONS
# A partition's supply pins are its M6 straps, reached from the M7 straps
# that pass over it.
define_pdn_grid -name {partition} -voltage_domains {CORE} -macro -cells {kwb_part}
add_pdn_connect -grid {partition} -layers {M6 M7} -cut_pitch {0.078}

# LANDING MACROS
# The macros' supply pins are thin M4 stripes across their width. M5 straps
# every 1.08 um and M6 straps every 2.7 um over each macro take them up to
# M7, since the landing row draws 21 mW in a strip 28 um high.
define_pdn_grid -name {macro} -voltage_domains {CORE} -macro -cells {fakeregfile_64x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {macro} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.08} -offset {0.46}
add_pdn_stripe -grid {macro} -layer {M6} -width {0.288} -spacing {0.096} -pitch {2.7} -offset {0.5}
add_pdn_connect -grid {macro} -layers {M4 M5}
add_pdn_connect -grid {macro} -layers {M5 M6}
add_pdn_connect -grid {macro} -layers {M6 M7} -cut_pitch {0.078}
