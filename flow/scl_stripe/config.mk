SCL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SCL_ROOT

# DESIGN
export DESIGN_NAME = scl_stripe
export DESIGN_NICKNAME = scl_stripe
export PLATFORM = asap7

STRIPE_RTL_DEFAULT = $(addprefix $(SCL_ROOT)/rtl/,scl_pkg.sv scl_icg.sv scl_sync.sv scl_sram_sp.sv) \
  $(filter-out %/scl_pkg.sv %/scl_icg.sv %/scl_sync.sv %/scl_sram_sp.sv,$(sort $(wildcard \
  $(addprefix $(SCL_ROOT)/rtl/,scl_stripe*.sv scl_pixel_in*.sv scl_decomp*.sv scl_stress*.sv \
  scl_cbank*.sv scl_pixel_out*.sv scl_port_*.sv))))
export VERILOG_FILES = $(if $(STRIPE_RTL),$(STRIPE_RTL),$(STRIPE_RTL_DEFAULT))
export SDC_FILE = $(SCL_ROOT)/constraints/scl_stripe_func.sdc
export SCL_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# CORNERS
# Setup is judged at SS, hold at SS and FF. The SRAM has one typical view, loaded at both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = RVT LVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 909
export POST_SYNTH_TCL = $(SCL_ROOT)/flow/scl_stripe/post_synth.tcl

# FLOORPLAN
# Core 68.04 x 179.28 um (1,260 sites by 664 rows). Run p8 routed at 60.4% of a 175.5 um core in 106 minutes,
# with M2 and M3 crowded between the bank columns, and 30 rows were added. With hold cells only where the
# estimate's error needs them the cells shrink by about 400 um2, so 16 rows and 30 sites go back: about 55%
# planned. Each row less narrows the top's strip by 0.43 um and each site less widens it by 0.22 um, so the strip
# stays at 43 um, where run t7 lost 40 to 50 ps at 30 um.
export DIE_AREA = 0 0 69.768 181.440
export CORE_AREA = 0.864 1.080 68.904 180.360
export FOOTPRINT_TCL = $(SCL_ROOT)/flow/scl_stripe/pins.tcl
export POST_FLOORPLAN_TCL = $(SCL_ROOT)/flow/scl_stripe/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SCL_ROOT)/flow/scl_stripe/macros.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(SCL_ROOT)/flow/scl_stripe/pdn.tcl
export SCAN_CHAINS = clk_pix:0-7

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(SCL_ROOT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SCL_ROOT)/flow/scl_stripe/post_detail_place.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
export PRE_CTS_TCL = $(SCL_ROOT)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(SCL_ROOT)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Sign-off holds every clock pin to 60 ps of slew at TT. Leaves of at most 10 sinks within 20 um, trunk buffers
# every 20 um with balanced levels, stronger root gates and no clock wire over 50 um took the worst pin from 132 to
# 49 ps at TT, with the registers' arrivals spread as before (p5 to p95 41 ps), in trials of the tree step on this
# placement. A 30 um wire limit reached 37 ps but delayed the far registers and the port registers by up to
# 89 ps, and the hold repair that followed ran out of buffers.
export SCL_CTS_ARGS = -sink_clustering_size 10 -sink_clustering_max_diameter 20 -distance_between_buffers 20 \
  -sink_buffer_max_cap_derate 0.3 -balance_levels
export SCL_ROOT_GATES = u_gate_*/u_cell
export SCL_ROOT_GATE_CELL = ICGx4_ASAP7_75t_R
export SCL_CLOCK_WIRE_MAX = 50
# A register more than 40 um from a leaf buffer gets a buffer of its own (cts_post.tcl, FAR REGISTERS): on run p15
# four registers lay 40.2 to 49.0 um from their leaf driver, and one of them read 100.6 ps at TT at sign-off.
export SCL_CLOCK_SINK_MAX = 40
# A leaf buffer whose slowest register clock pin reads over 45 ps at SS after the tree (placement estimate) takes
# the next buffer size (cts_post.tcl, LEAF DRIVE): run p10's worst leaf read 54.4 ps there and 60.4 ps at TT after
# routing, so 45 ps leaves that ratio about 10 ps under sign-off's 60.
export SCL_LEAF_SLEW_PS = 45
# The step stops when its tree spreads over 45 ps at SS on placement parasitics: 100 ps through the hierarchy
# less the growth to sign-off (31.6 ps) and the partition feeds (22.3 ps) measured on release 1.0.
export SCL_TREE_SPREAD_PS = 45
# Port registers within 10 ps of the mean clock arrival, inside the partition's 15 ps budget.
export SCL_PORT_SKEW = 10

# HOLD MARGINS
# The tree step repairs only what violates on placement parasitics. Global route mends each endpoint to the margin
# of its class and corner (hold_mend.tcl): the worst loss of hold slack from the global-route estimate to sign-off
# over that class, in either mode, on runs p12 and p13, plus what the flat session across the hierarchy loses on
# it, rounded up (record Hold repair at global route, Margins by class). Worst losses at SS and FF: one leaf 20.4
# and 9.4 ps, scan inputs from another leaf or a port 33.0 and 15.0 ps (8.1 and 1.9 ps more in the flat session
# for those from a port), other endpoints from another leaf or a port 46.5 and 22.1 ps, SRAM inputs 29.0 and
# 19.8 ps (p13, the calibration run; p12 read 28.8 and 15.1 ps).
export SCL_CTS_HOLD_MARGIN = 0
export SCL_GRT_HOLD_MARGINS = same_leaf {slow 21 fast 10} si_apart {slow 42 fast 17} apart {slow 47 fast 23} \
  sram {slow 30 fast 20}

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(SCL_ROOT)/flow/scl_stripe/post_global_route.tcl

# FINISH
export POST_FINAL_REPORT_TCL = $(SCL_ROOT)/flow/scl_stripe/post_final_report.tcl

# REGISTER-GROUP CLOCK GATES
# Yosys's clockgate in front of dfflibmap; the scan swap joins their test enables to scan_en.
export SYNTH_SCRIPT = $(SCL_ROOT)/flow/synth/synth_clockgate.tcl
export SCL_CLOCKGATE_MIN = 8

# SLEW MARGIN
# Repair aims 30% under each pin's slew limit. At 20% the global-route estimate passed pins that extraction put up
# to 0.354 ns against the 0.32 ns limit (4 pins in run p7), and on the 664-row outline the 84 loads of
# u_port_rx/net2514 read 254.3 ps at global route and 341.1 ps after the flow's extraction, a ratio of 1.34 that
# needs 25% (run p15, 40 pins over the limit before its ECO round).
export SLEW_MARGIN = 30

# HOLD-CELL INPUTS
# A hold cell placed at global route whose input reads over 224 ps (the cells' 320 ps limit less the 30% slew
# margin) gets a repeater halfway along its input wire: see hold_mend.tcl, SLOW INPUTS (run p15, hold_mend_1202).
export SCL_HOLD_INPUT_SLEW_PS = 224
