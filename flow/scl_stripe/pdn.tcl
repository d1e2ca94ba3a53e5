# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rails, M5 and M6 carry the mesh. The M6 straps are the partition's supply pins, which
# the top joins from M7. The rails reach M5 only through single-cut via stacks, one at each M5 strap. At a
# 5.4 um M5 pitch a clock leaf buffer between the bank columns drew 50 uA through one stack and dropped 3.4 mV
# (run p8), so the M5 pitch is halved.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANKS
# The banks' supply pins are M4 bars across their full width. The core grid's M5 straps pass over them and
# are tied down to every bar.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M4 M5}
