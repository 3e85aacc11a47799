# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and lower straps, as in the partitions
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# upper straps
# M7 runs over the partitions too and lands on their M6 straps. M9 carries
# three strap pairs per 25 um bump column, placed so that every 16 um bump pad
# covers two straps of each rail. With M7 every 10.8 um and M8 every 12.5 um
# the slices' supply dropped 3.6% (run pass3b); at 5.4 and 6.25 um the same
# loads drop about 2.0%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.56 -pitch 8.333 -offset 5.71 \
  -extend_to_boundary

# connections
# Cut pitches above M6 keep the via arrays at the deck's spacing, which is wider
# than the one that pdngen uses by default.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions take their supply on M6
# a halo of 0.5 um kept the vias off the first row beside a partition, whose
# rail then reached the grid only through the channels (run pass3b, 3.9% at
# the north port buffers)
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {qcu_slice qcu_hub} \
  -halo {0.2 0.2 0.2 0.2}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# reorder buffer banks
# each bank gets M5 straps at 1.08 um, as in the partitions, which take its M4
# rails at every crossing
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {0.2 0.2 0.2 0.2}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
