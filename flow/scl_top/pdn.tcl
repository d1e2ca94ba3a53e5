# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rails and M5 and M6 repeat the partition's grid in the channels and the top strip. M7,
# M8 and M9 form the mesh over the whole die, M9 carrying the supply pins where the bumps land. The M6 to M7
# and M8 to M9 cut pitches keep pdngen's via arrays within the deck's cut spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 repeats at the partition's M6 pitch. Sign-off's IR model feeds each partition M6 pin at one point, under the
# partition's centre, and at a 10.8 um pitch half of the top's drop (6.2 of 12.7 mV in run t8-eco) ran along
# those 0.288 um pins to the nearest M7 strap. The top routes only about 5 mm of signal on M7.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.864 -pitch 5.4 -offset 2.0
# M8 and M9 carry no signal wire. At a 21.6 um pitch (run t6) the drop grew with the distance to the nearest bump
# of its rail, to 33.4 mV on VSS at the east edge and 14 to 18 mV along the south channel, while the partition's
# own grid gave 3 mV: the mesh above M7 spreads too little. M9 is at 10.8 um, and each rail's bumps land on every
# fourth M9 strap of that rail.
# M8 follows M7 to 5.4 um, so that each M7 strap reaches the mesh every 5.4 um (1.57% on VSS with M7 alone,
# 1.12% with both, run t8-eco database).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# A partition's supply pins are its M6 straps. The mesh's M7 straps cross every partition and are tied down
# to each of them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells scl_stripe
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# STAGING SRAMS
# The SRAMs' supply pins are M4 bars across their width. The core grid's M5 straps pass over them and are tied
# down to every bar. Nothing else of the grid is added over the column, whose M5 to M7 tracks carry the wires
# of the far clock side to the SRAM pins.
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid staging -layers {M4 M5}
