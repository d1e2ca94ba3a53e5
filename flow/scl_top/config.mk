TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_ROOT

# DESIGN
export DESIGN_NAME = scl_top
export DESIGN_NICKNAME = scl_top
export PLATFORM = asap7

TOP_RTL_ROOT = $(TOP_ROOT)
include $(TOP_ROOT)/flow/scl_top/rtl.mk
export VERILOG_FILES = $(if $(TOP_RTL),$(TOP_RTL),$(TOP_RTL_DEFAULT))
export SDC_FILE = $(TOP_ROOT)/constraints/scl_top_func.sdc
export SCL_SDC = $(SDC_FILE)

# PARTITION AND STAGING VIEWS
# The partition is a hardened block: its LEF and one Liberty view a corner come from its own flow. For the
# early check alone, TOP_STRIPE_BLACK_BOX synthesizes the top with the partition as a black box of its RTL's
# ports. TOP_STRIPE_RTL names the partition's sources, which the front end reads whole, with its SRAM's view.
TOP_STRIPE_VIEWS ?= $(TOP_ROOT)/build/scl_stripe/results/asap7/scl_stripe/base
STAGING_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
ifeq ($(TOP_STRIPE_BLACK_BOX),1)
export VERILOG_FILES := $(sort $(VERILOG_FILES) $(TOP_STRIPE_RTL))
export SYNTH_BLACKBOXES = scl_stripe
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(STAGING_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
TOP_STRIPE_LIBS =
else
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_STRIPE_VIEWS)/scl_stripe.lef
export ADDITIONAL_LIBS = $(STAGING_LIB) $(TOP_STRIPE_VIEWS)/scl_stripe_slow.lib
TOP_STRIPE_LIBS = $(TOP_STRIPE_VIEWS)/scl_stripe_
export SCL_STRIPE_LIB_SLOW = $(TOP_STRIPE_VIEWS)/scl_stripe_slow.lib
endif
# The staging SRAMs have no layout. The partition's GDS is merged where its flow has written one; a scratch
# abstract has none, and its cells are then left empty too.
TOP_STRIPE_GDS = $(wildcard $(TOP_STRIPE_VIEWS)/6_final.gds)
export ADDITIONAL_GDS = $(TOP_STRIPE_GDS)
export GDS_ALLOW_EMPTY = $(if $(TOP_STRIPE_GDS),fake.*,fake.*|scl_stripe)

# CORNERS
# Setup is judged at SS, hold at SS and FF. The staging SRAM has one typical view, loaded at both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(STAGING_LIB) $(addsuffix slow.lib,$(TOP_STRIPE_LIBS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(STAGING_LIB) $(addsuffix fast.lib,$(TOP_STRIPE_LIBS))
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(STAGING_LIB) $(addsuffix typical.lib,$(TOP_STRIPE_LIBS))
export ASAP7_USE_VT = RVT LVT SLVT

# TECHNOLOGY SET-UP
include $(TOP_ROOT)/build/techsetup/techsetup.mk
export LAYER_PARASITICS_FILE = $(TECHSETUP_RC_TCL)
export CTS_BUF_LIST = $(TECHSETUP_CTS_BUF_LIST)
export HOLD_SLACK_MARGIN = $(TECHSETUP_HOLD_MARGIN_PS)
# More hold margin on the registers that capture partition outputs, in the tree step and the ECO round.
export SCL_HOLD_MARGIN_TCL = $(TOP_ROOT)/flow/scl_top/hold_margin.tcl

# SYNTHESIS
# ABC maps for the clk_pix period less the synthesis margin.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = $(shell echo $$((909 - $(TECHSETUP_SETUP_MARGIN_SYNTHESIS_PS))))
# Register groups of eight or more that share an enable get an ICG in place of a hold mux each. The scan swap
# joins their test enables to scan_en.
export SYNTH_SCRIPT = $(TOP_ROOT)/flow/synth/synth_clockgate.tcl
export SCL_CLOCKGATE_MIN = 8

# FLOORPLAN
export TOP_FLOORPLAN_TCL = $(TOP_ROOT)/build/scl_top/floorplan/floorplan.tcl
# Synthesis alone (the CI run) needs no floorplan yet.
-include $(TOP_ROOT)/build/scl_top/floorplan/floorplan.mk
export DIE_AREA
export CORE_AREA
export MACRO_ROWS_HALO_X
export MACRO_ROWS_HALO_Y
export FOOTPRINT_TCL = $(TOP_ROOT)/flow/scl_top/pins.tcl
export PRE_FLOORPLAN_TCL = $(TOP_ROOT)/flow/scl_top/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/scl_top/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/scl_top/macros.tcl
export MACRO_PLACE_HALO = 1 1
export PDN_TCL = $(TOP_ROOT)/flow/scl_top/pdn.tcl
export SCAN_CHAINS = clk_pix:32-36 clk_fab:37-38 clk_reg:39-39

# PLACEMENT
# The top strip holds the top logic only at a high density: at 0.55 the stream sequencer spilled 150 um into the
# north channel and its own paths missed by 371 ps at placement.
export PLACE_DENSITY = 0.75
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/scl_top/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/scl_top/post_detail_place.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
# The macros' clock pins are detached for the builder and joined again after it: the staging SRAMs to their
# register trees, the partitions to their own delayed feeds. The flow's own repair is skipped: the hook reads
# the SDC again with the tree built, so that port budgets count from the mean clock arrival, and repairs hold
# with the techsetup's hold cells.
export PRE_CTS_TCL = $(TOP_ROOT)/flow/scl_top/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_ROOT)/flow/scl_top/post_cts.tcl
# No clock wire over 50 um after the tree (post_cts.tcl), as in the partition.
export SCL_CLOCK_WIRE_MAX = 50
export TECHSETUP_HOLD_CELLS
export TECHSETUP_CTS_ROOT_BUF

# SLEW MARGIN
# Repair aims 30% under each pin's slew limit. At 20% the global-route estimate passed 5 pins and the always-on
# gate's enable net that extraction put up to 0.338 ns against the 0.32 ns limit (run t6). On run t13 the
# north clone's scan-enable and enable pins read 311.6 and 310.4 ps at global route and 411.4 and 382.2 ps at
# sign-off, a ratio of up to 1.32, which needs 24% under the limit; 30% covers a ratio up to 1.43.
export SLEW_MARGIN = 30

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/scl_top/post_global_route.tcl
export POST_FINAL_REPORT_TCL = $(TOP_ROOT)/flow/scl_top/post_final_report.tcl
