add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, M5 straps, and M6 straps that are the bank's supply pins
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0 -snap_to_grid
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0 -snap_to_grid
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# the memories' M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo 2.0
add_pdn_connect -grid memories -layers {M4 M5}
