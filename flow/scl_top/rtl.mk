# The top's own RTL, shared by the ORFS configuration and the make targets. TOP_RTL_ROOT is the checkout.
TOP_RTL_DEFAULT = $(addprefix $(TOP_RTL_ROOT)/rtl/,scl_pkg.sv scl_icg.sv scl_sync.sv scl_sram_2c.sv) \
  $(filter-out %/scl_pkg.sv %/scl_icg.sv %/scl_sync.sv %/scl_sram_2c.sv,$(sort $(wildcard \
  $(addprefix $(TOP_RTL_ROOT)/rtl/,scl_top*.sv scl_reg_if*.sv scl_regfile*.sv scl_stream_seq*.sv scl_axi_master*.sv \
  scl_stage_fifo*.sv scl_cmd_fifo*.sv scl_rst_sync*.sv scl_chan_*.sv scl_port_*.sv))))
