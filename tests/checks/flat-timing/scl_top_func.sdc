create_clock -name clk_pix -period 40 [get_ports clk_pix]
set_input_delay 0 -clock clk_pix [get_ports vi_valid]
set_output_delay 0 -clock clk_pix [get_ports {vo_valid[*]}]
