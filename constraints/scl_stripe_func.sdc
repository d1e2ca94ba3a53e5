# Units are ps and fF, as in the ASAP7 Liberty files.
source /opt/signoff/sdc.tcl

# CLOCKS
set clk_period 909
create_clock -name clk_pix -period $clk_period [get_ports clk_pix]
set_clock_uncertainty -setup 27 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

# SCAN ENABLE
# Held low only when sign-off reads this mode. The flow leaves scan_en free, so that repair also sees the shift
# paths into SI and fixes their hold.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# CLOCK GATES
# OpenSTA drops the rising CLK to GCLK arc of an ICG whose enable is tied high, which leaves the registers
# behind it untimed in the flow, while sign-off times them. The flow marks such an enable unknown.
if {![info exists ::env(SIGNOFF_MODE)]} {
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $enable] -filter "direction == output"]
    if {[llength $driver] && [string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set_logic_dc $enable
    }
  }
}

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

# PIXEL INTERFACE
set outside [at_mean_arrival clk_pix]
set pixel_in [get_ports {vi_valid vi_sol vi_sof vi_rgb[*]}]
set pixel_out [get_ports {vo_valid vo_sol vo_sof vo_wrgb[*]}]
set_input_delay {*}$outside -max 360 $pixel_in
set_input_delay {*}$outside -min 0 $pixel_in
set_output_delay {*}$outside -max 410 $pixel_out
set_output_delay {*}$outside -min 0 $pixel_out

# STRIPE PORT
set port_in [get_ports {sd_valid sd_kind[*] sd_data[*] su_credit}]
set port_out [get_ports {su_valid su_kind[*] su_data[*] sd_credit}]
set_input_delay {*}$outside -max 450 $port_in
set_input_delay {*}$outside -min 0 $port_in
set_output_delay {*}$outside -max 450 $port_out
set_output_delay {*}$outside -min 0 $port_out

# RESET
# The reset pin also feeds the always-on gate's enable, whose clock pin sits at the root of the tree, well
# ahead of the registers' mean arrival: its budget is the tighter for that.
set_input_delay {*}$outside -max 250 [get_ports rst_pix_n]
set_input_delay {*}$outside -min 0 [get_ports rst_pix_n]

# SCAN
# scan_en is held low in this mode at sign-off. Its budget here only serves the flow, which times it so that the
# shift paths get hold repair; the clock gates' SE pins sit at the root of the tree, hence the small figure.
set_input_delay {*}$outside -max 100 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
