# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails under the rows and M5 straps for the top's own cells. The M6 and M7 straps run over the
# partitions too, and leave most of their tracks to the load words, rows and results that cross the slices.
# M8 and M9 carry nothing but supply, so they form one fine mesh over the whole die, fed at pads on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 8.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut arrays break the via spacing rules above M6, so these get explicit cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Each partition carries its supply on M5 straps, which the core grid's M6 straps cross and drop to.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {sce_slice sce_merge}
add_pdn_connect -grid partitions -layers {M5 M6}

# SELECTION SRAMS
# Their M4 rails run across the whole macro, under the core grid's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
