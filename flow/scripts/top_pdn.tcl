add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the top's own cells get a grid like the bank's up to M6; M7 straps cross the banks' M6 supply
# pins, and an M8 and M9 mesh above feeds both, with the top's supply pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0 -snap_to_grid
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0 -snap_to_grid
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 8.64 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 3.2
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 3.2
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# cut pitches keep the via arrays inside the kit's spacing rules above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M7 straps at four times the core's density take the banks' M6 pins up to the mesh. M1 to M6 are
# blocked below a bank, and the routed top had no signal wire on M7 above one
define_pdn_grid -name banks -voltage_domains CORE -macro -cells vmu_bank
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.32 -pitch 2.16 -offset 0.5 -snap_to_grid
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid banks -layers {M7 M8}

# the queue memories' M4 supply pins meet the M5 straps that cross them, under M6 and M7 straps at
# twice the core's density, since each memory draws about 6 mW from a small area
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_.*} -halo 2.0
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5 -snap_to_grid
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.32 -pitch 4.32 -offset 0.5 -snap_to_grid
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid memories -layers {M7 M8}
