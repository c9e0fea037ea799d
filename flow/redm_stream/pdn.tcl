read_db build/redm_stream/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. M5 and M6 stripes cross the whole
# partition, over the SRAMs too, and M6 gives the top its supply pins. The
# M5 pitch of 2.7 um bounds the rail run from a cell to its nearest via
# stack, where the partition's drop arises; the plan derives it (section
# Power and IR drop).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supplies are M4 bars across each macro; the M5 stripes that pass
# over them take vias down to every bar.
define_pdn_grid -name sram -voltage_domains CORE -macro -halo {2 2 2 2} \
  -cells {fakeram_256x128 fakeram7_128x64}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/redm_stream/pdn.odb
