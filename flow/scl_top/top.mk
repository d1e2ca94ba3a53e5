TOP_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK ?= $(TOP_REPO)/build/scl_top
TOP_VARIANT ?= base
TOP_RESULTS = $(TOP_WORK)/results/asap7/scl_top/$(TOP_VARIANT)
TOP_STRIPE_VIEWS ?= $(TOP_REPO)/build/scl_stripe/results/asap7/scl_stripe/base
TOP_TIMEOUT ?= 4h
TOP_GEOMETRY = $(TOP_REPO)/build/scl_top/floorplan
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= /usr/bin/python3

TOP_ORFS = nice -n 10 timeout $(TOP_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_REPO)/flow/scl_top/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
  TOP_STRIPE_VIEWS=$(TOP_STRIPE_VIEWS) NUM_CORES=4 OR_SEED=11

# The techsetup lists and margins are read here, after 'make techsetup' has written them.
top_setting = $(shell sed -n 's/^$(1) := //p' $(TOP_REPO)/build/techsetup/techsetup.mk)

TOP_SYNTH_INPUTS = $(wildcard $(TOP_REPO)/rtl/*.sv) $(TOP_REPO)/constraints/scl_top_func.sdc \
  $(TOP_STRIPE_VIEWS)/scl_stripe_slow.lib
TOP_FLOORPLAN_INPUTS = $(addprefix $(TOP_REPO)/flow/,scl_top/pins.tcl scl_top/post_floorplan.tcl \
  common/scan_swap.tcl) $(TOP_GEOMETRY)/floorplan.tcl
TOP_MACRO_INPUTS = $(TOP_REPO)/flow/scl_top/macros.tcl
TOP_PDN_INPUTS = $(TOP_REPO)/flow/scl_top/pdn.tcl
TOP_PLACE_INPUTS = $(addprefix $(TOP_REPO)/flow/,scl_top/post_global_place.tcl common/scan_stitch.tcl)

# Remove a stage's database when one of its inputs is newer.
top_refresh = if [ -f $(TOP_RESULTS)/$(1) ] && [ -n "$$(find $(2) -newer $(TOP_RESULTS)/$(1) 2>/dev/null)" ]; \
  then rm -f $(TOP_RESULTS)/$(1); fi

.PHONY: top-geometry top-synth top-floorplan top-place top-early top-cts top-route top-final

top-geometry: techsetup
	$(PYTHON) $(TOP_REPO)/scripts/scl_top_floorplan.py --stripe-lef $(TOP_STRIPE_VIEWS)/scl_stripe.lef \
	  --staging-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --out $(TOP_GEOMETRY)

top-synth: top-geometry
	$(call top_refresh,1_2_yosys.v,$(TOP_SYNTH_INPUTS))
	$(call top_refresh,1_1_yosys_canonicalize.rtlil,$(TOP_SYNTH_INPUTS))
	$(TOP_ORFS) DONT_USE_CELLS="$(call top_setting,TECHSETUP_DONT_USE_CELLS_SYNTH)" synth

top-floorplan: top-synth
	$(call top_refresh,2_1_floorplan.odb,$(TOP_FLOORPLAN_INPUTS))
	$(call top_refresh,2_2_floorplan_macro.odb,$(TOP_MACRO_INPUTS))
	$(call top_refresh,2_4_floorplan_pdn.odb,$(TOP_PDN_INPUTS))
	$(TOP_ORFS) DONT_USE_CELLS="$(call top_setting,TECHSETUP_DONT_USE_CELLS)" \
	  SETUP_SLACK_MARGIN=$(call top_setting,TECHSETUP_SETUP_MARGIN_FLOORPLAN_PS) floorplan

top-place: top-floorplan
	$(call top_refresh,3_3_place_gp.odb,$(TOP_PLACE_INPUTS))
	$(TOP_ORFS) DONT_USE_CELLS="$(call top_setting,TECHSETUP_DONT_USE_CELLS)" \
	  SETUP_SLACK_MARGIN=$(call top_setting,TECHSETUP_SETUP_MARGIN_PLACE_PS) place

# The trial netlist pass: constraints and taps of the placed top in every mode and corner.
top-early: top-place
	signoff run signoff/scl_top.toml --early $(TOP_RESULTS)/3_place.odb

top-cts: top-place
	$(call top_refresh,4_1_cts.odb,$(TOP_REPO)/flow/scl_top/post_cts.tcl)
	$(TOP_ORFS) DONT_USE_CELLS="$(call top_setting,TECHSETUP_DONT_USE_CELLS)" \
	  SETUP_SLACK_MARGIN=$(call top_setting,TECHSETUP_SETUP_MARGIN_CTS_PS) cts

top-route: top-cts
	$(TOP_ORFS) DONT_USE_CELLS="$(call top_setting,TECHSETUP_DONT_USE_CELLS)" \
	  SETUP_SLACK_MARGIN=$(call top_setting,TECHSETUP_SETUP_MARGIN_GRT_PS) route

top-final: top-route
	$(TOP_ORFS) DONT_USE_CELLS="$(call top_setting,TECHSETUP_DONT_USE_CELLS)" finish
