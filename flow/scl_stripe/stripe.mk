STRIPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
STRIPE_WORK ?= $(STRIPE_ROOT)/build/scl_stripe
STRIPE_VARIANT ?= base
STRIPE_RESULTS = $(STRIPE_WORK)/results/asap7/scl_stripe/$(STRIPE_VARIANT)
STRIPE_TIMEOUT ?= 4h
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= /usr/bin/python3
PYTHON_EXE ?= /opt/eda/bin/python3

STRIPE_ORFS = nice -n 10 timeout $(STRIPE_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(STRIPE_ROOT)/flow/scl_stripe/config.mk WORK_HOME=$(STRIPE_WORK) FLOW_VARIANT=$(STRIPE_VARIANT) \
  NUM_CORES=4 OR_SEED=7 PLATFORM_TCL=$(STRIPE_ROOT)/flow/scl_stripe/suppressions.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(STRIPE_ROOT)/flow/scl_stripe/pre_global_route.tcl

# TECHNOLOGY SET-UP
# The lists, RC and margins are read after 'make techsetup' has written them.
stripe_setting = $(shell sed -n 's/^$(1) := //p' $(STRIPE_ROOT)/build/techsetup/techsetup.mk)
STRIPE_TECH = LAYER_PARASITICS_FILE=$(call stripe_setting,TECHSETUP_RC_TCL) \
  HOLD_SLACK_MARGIN=$(call stripe_setting,TECHSETUP_HOLD_MARGIN_PS) \
  CTS_BUF_LIST="$(call stripe_setting,TECHSETUP_CTS_BUF_LIST)" \
  SCL_CTS_ROOT_BUF=$(call stripe_setting,TECHSETUP_CTS_ROOT_BUF) \
  TECHSETUP_HOLD_CELLS="$(call stripe_setting,TECHSETUP_HOLD_CELLS)"
# Later stages take the netlist as it is: an RTL edit after stripe-synth must not start Yosys there with their list.
STRIPE_AFTER_SYNTH = $(STRIPE_ORFS) $(STRIPE_TECH) DONT_USE_CELLS="$(call stripe_setting,TECHSETUP_DONT_USE_CELLS)" \
  -o $(STRIPE_RESULTS)/1_1_yosys_canonicalize.rtlil -o $(STRIPE_RESULTS)/1_2_yosys.v
# Synthesis maps to RVT and LVT only, so that SLVT enters by repair on the paths that need it, under the 25% cap.
STRIPE_DONT_USE_SYNTH = $(call stripe_setting,TECHSETUP_DONT_USE_CELLS_SYNTH) *_ASAP7_75t_SL
stripe_margin = SETUP_SLACK_MARGIN=$(call stripe_setting,TECHSETUP_SETUP_MARGIN_$(1)_PS)

# STAGE INPUTS
STRIPE_RTL_FILES = $(if $(STRIPE_RTL),$(STRIPE_RTL),$(wildcard $(addprefix $(STRIPE_ROOT)/rtl/,scl_pkg.sv scl_icg.sv \
  scl_sync.sv scl_sram_sp.sv scl_stripe*.sv scl_pixel_in*.sv scl_decomp*.sv scl_stress*.sv scl_cbank*.sv \
  scl_pixel_out*.sv scl_port_*.sv)))
STRIPE_SDC = $(STRIPE_ROOT)/constraints/scl_stripe_func.sdc
STRIPE_FLOORPLAN_INPUTS = $(addprefix $(STRIPE_ROOT)/flow/,scl_stripe/config.mk scl_stripe/pins.tcl \
  scl_stripe/post_floorplan.tcl common/scan_swap.tcl)
STRIPE_MACRO_INPUTS = $(STRIPE_ROOT)/flow/scl_stripe/macros.tcl
STRIPE_PDN_INPUTS = $(STRIPE_ROOT)/flow/scl_stripe/pdn.tcl
STRIPE_PLACE_INPUTS = $(STRIPE_ROOT)/flow/common/scan_stitch.tcl
STRIPE_DETAIL_PLACE_INPUTS = $(STRIPE_ROOT)/flow/scl_stripe/post_detail_place.tcl
STRIPE_CTS_INPUTS = $(addprefix $(STRIPE_ROOT)/flow/common/,cts_pre.tcl cts_post.tcl cts_ports.tcl hold_mend.tcl \
  tree_spread.tcl)
STRIPE_GRT_INPUTS = $(addprefix $(STRIPE_ROOT)/flow/scl_stripe/,pre_global_route.tcl post_global_route.tcl) \
  $(STRIPE_ROOT)/flow/common/hold_mend.tcl
STRIPE_FINAL_INPUTS = $(STRIPE_ROOT)/flow/scl_stripe/post_final_report.tcl

# Remove a stage's database when the content of its inputs has changed since it ran (a stamp beside it).
stripe_refresh = $(PYTHON) $(STRIPE_ROOT)/scripts/stage_stamp.py $(STRIPE_RESULTS)/$(1) $(2)

# Synthesis reads the SDC for its clock period alone, which config.mk fixes, so a changed SDC restarts the flow at
# the floorplan: it replaces the synthesis copies, and the synthesis results are touched to stay current.
stripe_new_sdc = if [ -f $(STRIPE_RESULTS)/1_2_yosys.sdc ] && ! cmp -s $(STRIPE_SDC) $(STRIPE_RESULTS)/1_2_yosys.sdc; then \
  cp $(STRIPE_SDC) $(STRIPE_RESULTS)/1_2_yosys.sdc; cp $(STRIPE_SDC) $(STRIPE_RESULTS)/1_synth.sdc; \
  touch -c $(addprefix $(STRIPE_RESULTS)/,clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v \
  1_2_yosys.sdc 1_synth.odb 1_synth.sdc); fi

.PHONY: stripe-synth stripe-floorplan stripe-place stripe-cts stripe-grt stripe-route stripe-final stripe-early stripe-views \
  stripe-views-early stripe-picture

stripe-synth: techsetup
	$(call stripe_refresh,1_2_yosys.v,$(STRIPE_RTL_FILES))
	$(call stripe_refresh,1_1_yosys_canonicalize.rtlil,$(STRIPE_RTL_FILES))
	$(stripe_new_sdc)
	keep=""; for file in 1_1_yosys_canonicalize.rtlil 1_2_yosys.v; do \
	  if [ -f $(STRIPE_RESULTS)/$$file ]; then keep="$$keep -o $(STRIPE_RESULTS)/$$file"; fi; done; \
	$(STRIPE_ORFS) DONT_USE_CELLS="$(STRIPE_DONT_USE_SYNTH)" $$keep synth

stripe-floorplan: stripe-synth
	$(call stripe_refresh,2_1_floorplan.odb,$(STRIPE_FLOORPLAN_INPUTS))
	$(call stripe_refresh,2_2_floorplan_macro.odb,$(STRIPE_MACRO_INPUTS))
	$(call stripe_refresh,2_4_floorplan_pdn.odb,$(STRIPE_PDN_INPUTS))
	$(STRIPE_AFTER_SYNTH) $(call stripe_margin,FLOORPLAN) floorplan

stripe-place: stripe-floorplan
	$(call stripe_refresh,3_3_place_gp.odb,$(STRIPE_PLACE_INPUTS))
	$(call stripe_refresh,3_5_place_dp.odb,$(STRIPE_DETAIL_PLACE_INPUTS))
	$(STRIPE_AFTER_SYNTH) $(call stripe_margin,PLACE) place

stripe-cts: stripe-place
	$(call stripe_refresh,4_1_cts.odb,$(STRIPE_CTS_INPUTS))
	$(STRIPE_AFTER_SYNTH) $(call stripe_margin,CTS) cts

# STRIPE_DRT_ITERATIONS bounds the detailed router: its first passes took 40 minutes each on four threads, and the
# last six violations of the first route stayed through passes 6 to 11.
# Routing runs on eight threads (pinned, so that it repeats), the other stages on four.
STRIPE_DRT_ITERATIONS ?= 12
STRIPE_ROUTE_CORES ?= 8
# Global route runs on four threads, whatever the detailed router takes (the record run's first global route on
# twelve threads stopped with GRT-0183; see pre_global_route.tcl, which takes the cause away).
STRIPE_GRT_CORES ?= 4
stripe-grt: stripe-cts
	$(call stripe_refresh,5_1_grt.odb,$(STRIPE_GRT_INPUTS))
	$(STRIPE_AFTER_SYNTH) $(call stripe_margin,GRT) NUM_CORES=$(STRIPE_GRT_CORES) $(STRIPE_RESULTS)/5_1_grt.odb

stripe-route: stripe-grt
	$(STRIPE_AFTER_SYNTH) $(call stripe_margin,GRT) NUM_CORES=$(STRIPE_ROUTE_CORES) \
	  DETAILED_ROUTE_END_ITERATION=$(STRIPE_DRT_ITERATIONS) route

stripe-final: stripe-route
	$(call stripe_refresh,6_1_fill.odb,$(STRIPE_FINAL_INPUTS))
	$(STRIPE_AFTER_SYNTH) $(call stripe_margin,DRT) finish

# VIEWS FOR THE TOP
# One session a corner, each reading the SDC without drivers or derates.
stripe-views: stripe-final
	$(foreach corner,slow typical fast,$(STRIPE_AFTER_SYNTH) CORNERS=$(corner) SCL_VIEWS=1 \
	  RUN_SCRIPT=$(STRIPE_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) run &&) true

# EARLY VIEWS FOR THE TOP
# The top floorplans and places against views of the placed partition while the partition is routed: the abstract
# view, whose obstructions span the die and so equal the routed partition's, and slow and fast timing views with
# ideal clocks. The top's tree and later stages wait for the final views, which replace these.
stripe-views-early: stripe-place
	$(foreach corner,slow fast,$(STRIPE_AFTER_SYNTH) CORNERS=$(corner) SCL_VIEWS=1 SCL_VIEWS_SOURCE=3_place \
	  RUN_SCRIPT=$(STRIPE_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_early_$(corner) run &&) true

# PICTURE OF THE PLACED PARTITION
stripe-picture: stripe-place
	echo 'read_db $(STRIPE_RESULTS)/3_place.odb; write_def $(STRIPE_WORK)/3_place.def' | openroad -no_init -exit
	$(PYTHON_EXE) $(STRIPE_ROOT)/scripts/layout_picture.py $(STRIPE_WORK)/3_place.def $(STRIPE_WORK)/scl_stripe_placed.png

# EARLY CHECKS
# What CI runs: the flow through global placement, the floorplan check and the early sign-off.
stripe-early: techsetup
	$(call stripe_refresh,1_2_yosys.v,$(STRIPE_RTL_FILES))
	$(stripe_new_sdc)
	$(STRIPE_ORFS) DONT_USE_CELLS="$(STRIPE_DONT_USE_SYNTH)" synth
	$(STRIPE_AFTER_SYNTH) $(call stripe_margin,FLOORPLAN) floorplan
	$(STRIPE_AFTER_SYNTH) $(call stripe_margin,PLACE) $(STRIPE_RESULTS)/3_3_place_gp.odb
	nice -n 10 timeout 10m openroad -no_init -python -exit $(STRIPE_ROOT)/scripts/check_floorplan.py \
	  $(STRIPE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/scl_stripe.toml --early $(STRIPE_RESULTS)/3_3_place_gp.odb --out build/signoff/scl_stripe.early
