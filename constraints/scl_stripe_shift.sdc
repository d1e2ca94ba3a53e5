# Units are ps and fF, as in the ASAP7 Liberty files.
source /opt/signoff/sdc.tcl

# CLOCKS
# The shift clock enters on clk_pix and keeps its name.
create_clock -name clk_pix -period 10000 [get_ports clk_pix]
set_clock_uncertainty -setup 27 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

# SCAN ENABLE
# Shift mode: every scan flop takes SI and every clock gate is open through SE.
set_case_analysis 1 [get_ports scan_en]

# LOADS AND DRIVERS
set_load 4 [all_outputs]
# The partition views are written without drivers, because write_timing_model adds the driving cell to every arc.
if {![info exists ::env(SCL_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# DERATES
# The partition views carry none, because the top derates their arcs itself.
if {![info exists ::env(SCL_VIEWS)]} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  # The SRAM Liberty has a typical view only.
  set banks [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"]
  set_timing_derate -early 0.90 -cell_delay $banks
  set_timing_derate -late 1.10 -cell_delay $banks
}

# SCAN
set outside [at_mean_arrival clk_pix]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# Their budgets stay those of the functional mode, since the top's registers shift on the same clock.
set_input_delay {*}$outside -max 360 [get_ports {vi_valid vi_sol vi_sof vi_rgb[*]}]
set_input_delay {*}$outside -min 0 [get_ports {vi_valid vi_sol vi_sof vi_rgb[*]}]
set_output_delay {*}$outside -max 410 [get_ports {vo_valid vo_sol vo_sof vo_wrgb[*]}]
set_output_delay {*}$outside -min 0 [get_ports {vo_valid vo_sol vo_sof vo_wrgb[*]}]
set_input_delay {*}$outside -max 450 [get_ports {sd_valid sd_kind[*] sd_data[*] su_credit}]
set_input_delay {*}$outside -min 0 [get_ports {sd_valid sd_kind[*] sd_data[*] su_credit}]
set_output_delay {*}$outside -max 450 [get_ports {su_valid su_kind[*] su_data[*] sd_credit}]
set_output_delay {*}$outside -min 0 [get_ports {su_valid su_kind[*] su_data[*] sd_credit}]
set_input_delay {*}$outside -max 250 [get_ports rst_pix_n]
set_input_delay {*}$outside -min 0 [get_ports rst_pix_n]
