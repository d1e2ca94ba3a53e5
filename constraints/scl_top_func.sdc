# Units are ps and fF, as in the ASAP7 Liberty files.
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_pix -period 909 [get_ports clk_pix]
create_clock -name clk_fab -period 1250 [get_ports clk_fab]
create_clock -name clk_reg -period 20000 [get_ports clk_reg]
set_clock_uncertainty -setup 27 [get_clocks clk_pix]
set_clock_uncertainty -setup 38 [get_clocks clk_fab]
set_clock_uncertainty -setup 600 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_pix clk_fab clk_reg}]

# SCAN ENABLE
# Held low only when sign-off reads this mode. The flow leaves scan_en free, so that repair also sees the
# shift paths into SI and fixes their hold.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# LOADS AND DRIVERS
set_load 5 [all_outputs]
# The top's views are written without drivers, because write_timing_model adds the driving cell to every arc.
if {![info exists ::env(SCL_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# DERATES
# The top's views carry no general derate, because whoever reads them derates their arcs.
if {![info exists ::env(SCL_VIEWS)]} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}
# The staging SRAM Liberty has a typical view only, and no reader of the views can derate it.
set staging [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set_timing_derate -early 0.90 -cell_delay $staging
set_timing_derate -late 1.10 -cell_delay $staging

# PIXEL INTERFACE
set pixel_clock [at_mean_arrival clk_pix]
set_input_delay {*}$pixel_clock -max 360 [get_ports vi*]
set_input_delay {*}$pixel_clock -min 0 [get_ports vi*]
set_output_delay {*}$pixel_clock -max 410 [get_ports vo*]
set_output_delay {*}$pixel_clock -min 0 [get_ports vo*]

# AXI4 MASTER
set fabric_clock [at_mean_arrival clk_fab]
set axi_in [get_ports m_axi_* -filter "direction == input"]
set axi_out [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$fabric_clock -max 625 $axi_in
set_input_delay {*}$fabric_clock -min 0 $axi_in
set_output_delay {*}$fabric_clock -max 625 $axi_out
set_output_delay {*}$fabric_clock -min 0 $axi_out

# REGISTER PORT
set register_clock [at_mean_arrival clk_reg]
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$register_clock -max 8000 $register_in
set_input_delay {*}$register_clock -min 0 $register_in
set_output_delay {*}$register_clock -max 8000 $register_out
set_output_delay {*}$register_clock -min 0 $register_out

# SCAN
# In the flow scan_en is free, and its own paths would be timed at the clk_pix period across the die. The
# tester changes it only between shift and capture, so there it is bounded by one 10 ns shift period. Sign-off
# holds it constant in each mode and never reads this bound.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_delay 10000 -from [get_ports scan_en]
}
# Chains 0 to 36 shift on clk_pix, 37 and 38 on clk_fab and 39 on clk_reg, and each scan port takes the clock
# of its chain. Chains 0 to 31 pass through the partitions, whose own scan budgets are 300 ps.
set_input_delay {*}$pixel_clock -max 200 [get_ports scan_en]
set_input_delay {*}$pixel_clock -min 0 [get_ports scan_en]
foreach {clock first last} {clk_pix 0 36 clk_fab 37 38 clk_reg 39 39} {
  set scan_in {}
  set scan_out {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_in "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
  }
  set chain_clock [at_mean_arrival $clock]
  set_input_delay {*}$chain_clock -max 200 [get_ports $scan_in]
  set_input_delay {*}$chain_clock -min 0 [get_ports $scan_in]
  set_output_delay {*}$chain_clock -max 200 [get_ports $scan_out]
  set_output_delay {*}$chain_clock -min 0 [get_ports $scan_out]
}

# RESETS
# The three reset ports are asynchronous and enter every domain that they reset through a synchronizer. The
# input delays only mark them as driven from outside; every path from them is bounded below.
set_input_delay -clock clk_pix 0 [get_ports rst_pix_n]
set_input_delay -clock clk_fab 0 [get_ports rst_fab_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
# The delay to a synchronizer's first stage is bounded by one clk_pix period, the shortest that samples them.
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_pix_n rst_fab_n rst_reg_n}]
# rst_fab_n also forces the AXI valid and ready outputs low through one gate each, so that no transfer is
# accepted during reset. That path keeps the budget of a registered AXI output: a clk_fab period, of which
# the fabric takes 625 ps.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_fab_n] \
  -to [get_ports {m_axi_awvalid m_axi_wvalid m_axi_arvalid m_axi_bready m_axi_rready}]
# rst_reg_n forces reg_ack low the same way, within a clk_reg period of which the host takes 8 ns.
set_max_delay -ignore_clock_latency 20000 -from [get_ports rst_reg_n] -to [get_ports reg_ack]
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_pix_n rst_fab_n rst_reg_n}]

# CROSSINGS
# clk_pix to clk_fab: command FIFO Gray pointer and words, staging FIFO write pointer and the reset handshake,
# all read through scl_sync or held until their pointer has crossed. One clk_pix period keeps a Gray pointer's
# bits within one sample of each other.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_pix] -to [get_clocks clk_fab]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_fab]
# clk_fab to clk_pix: completion FIFO and staging FIFO pointers and the reset handshake, as above.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_fab] -to [get_clocks clk_pix]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_pix]
# clk_reg to clk_pix: the register request through scl_sync, with address and write data held until the
# acknowledge returns. One clk_pix period bounds the skew between the request and the held words.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_reg] -to [get_clocks clk_pix]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]
# clk_pix to clk_reg: the acknowledge through scl_sync, with read data held until the request falls.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_pix] -to [get_clocks clk_reg]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]
