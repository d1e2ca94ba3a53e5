TOP_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK ?= $(TOP_REPO)/build/scl_top
TOP_VARIANT ?= base
TOP_RESULTS = $(TOP_WORK)/results/asap7/scl_top/$(TOP_VARIANT)
TOP_STRIPE_VIEWS ?= $(TOP_REPO)/build/scl_stripe/results/asap7/scl_stripe/base
TOP_TIMEOUT ?= 4h
TOP_CORES ?= 4
TOP_GEOMETRY = $(TOP_REPO)/build/scl_top/floorplan
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= /usr/bin/python3
PYTHON_EXE ?= /opt/eda/bin/python3

# The partition's views are old files to ORFS, whose stages would otherwise start again from synthesis whenever
# they are written: the top places against the early views, and the content stamps below decide which stages
# the final views redo (the floorplan for the abstract view, the tree for the timing views).
TOP_STRIPE_VIEW_FILES = $(addprefix $(TOP_STRIPE_VIEWS)/scl_stripe,.lef _slow.lib _typical.lib _fast.lib)
TOP_ORFS = nice -n 10 timeout $(TOP_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_REPO)/flow/scl_top/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
  TOP_STRIPE_VIEWS=$(TOP_STRIPE_VIEWS) NUM_CORES=$(TOP_CORES) OR_SEED=11 \
  PRE_GLOBAL_ROUTE_TCL=$(TOP_REPO)/flow/scl_top/pre_global_route.tcl $(addprefix -o ,$(TOP_STRIPE_VIEW_FILES))

# The techsetup lists and margins are read here, after 'make techsetup' has written them.
top_setting = $(shell sed -n 's/^$(1) := //p' $(TOP_REPO)/build/techsetup/techsetup.mk)
top_margin = SETUP_SLACK_MARGIN=$(call top_setting,TECHSETUP_SETUP_MARGIN_$(1)_PS)

# Synthesis maps to RVT and LVT only, so that SLVT enters by repair on the paths that need it, under the 25% cap.
TOP_DONT_USE_SYNTH = $(call top_setting,TECHSETUP_DONT_USE_CELLS_SYNTH) *_ASAP7_75t_SL
TOP_DONT_USE = $(call top_setting,TECHSETUP_DONT_USE_CELLS)

# Later stages take the netlist as it is. Its content stamp decides when synthesis runs again, not the dates of
# the RTL and Liberty files, which ORFS would otherwise compare.
TOP_AFTER_SYNTH = $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  -o $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil -o $(TOP_RESULTS)/1_2_yosys.v

# STAGE INPUTS
# Each stage's database is removed when the content of the files and settings that its hooks read has changed.
TOP_RTL_ROOT = $(TOP_REPO)
include $(TOP_REPO)/flow/scl_top/rtl.mk
TOP_RTL_FILES = $(if $(TOP_RTL),$(TOP_RTL),$(TOP_RTL_DEFAULT))
TOP_SDC = $(TOP_REPO)/constraints/scl_top_func.sdc
TOP_SYNTH_INPUTS = $(TOP_RTL_FILES) $(TOP_SDC) $(TOP_REPO)/flow/synth/synth_clockgate.tcl \
  $(TOP_REPO)/flow/scl_top/pre_floorplan.tcl
TOP_FLOORPLAN_INPUTS = $(addprefix $(TOP_REPO)/flow/,scl_top/config.mk scl_top/pins.tcl scl_top/post_floorplan.tcl \
  common/scan_swap.tcl) $(TOP_GEOMETRY)/floorplan.tcl $(TOP_STRIPE_VIEWS)/scl_stripe.lef
TOP_MACRO_INPUTS = $(TOP_REPO)/flow/scl_top/macros.tcl
TOP_PDN_INPUTS = $(TOP_REPO)/flow/scl_top/pdn.tcl
TOP_PLACE_INPUTS = $(addprefix $(TOP_REPO)/flow/,scl_top/post_global_place.tcl common/scan_stitch.tcl)
TOP_DETAIL_PLACE_INPUTS = $(TOP_REPO)/flow/scl_top/post_detail_place.tcl
TOP_CTS_INPUTS = $(addprefix $(TOP_REPO)/flow/scl_top/,pre_cts.tcl post_cts.tcl hold_margin.tcl) $(TOP_SDC) \
  $(TOP_STRIPE_VIEWS)/scl_stripe_slow.lib $(TOP_STRIPE_VIEWS)/scl_stripe_fast.lib
TOP_GRT_INPUTS = $(addprefix $(TOP_REPO)/flow/scl_top/,pre_global_route.tcl post_global_route.tcl)
TOP_FINAL_INPUTS = $(TOP_REPO)/flow/scl_top/post_final_report.tcl $(wildcard $(TOP_STRIPE_VIEWS)/6_final.gds)

top_stamp = $(PYTHON) $(TOP_REPO)/scripts/stage_stamp.py $(TOP_RESULTS)/$(1) $(2)

.PHONY: top-sources top-sources-check top-geometry top-synth top-floorplan top-place top-early top-ci-early top-cts top-route top-final \
  top-views top-picture

top-geometry: techsetup
	$(PYTHON) $(TOP_REPO)/scripts/scl_top_floorplan.py --stripe-lef $(TOP_STRIPE_VIEWS)/scl_stripe.lef \
	  --staging-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --out $(TOP_GEOMETRY)

top-synth: top-geometry
	$(call top_stamp,1_2_yosys.v,$(TOP_SYNTH_INPUTS) --setting "$(TOP_DONT_USE_SYNTH)" \
	  --also $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil)
	keep=""; for file in 1_1_yosys_canonicalize.rtlil 1_2_yosys.v; do \
	  if [ -f $(TOP_RESULTS)/$$file ]; then keep="$$keep -o $(TOP_RESULTS)/$$file"; fi; done; \
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_SYNTH)" $$keep synth

top-floorplan: top-synth
	$(call top_stamp,2_1_floorplan.odb,$(TOP_FLOORPLAN_INPUTS) --setting "$(TOP_DONT_USE)")
	$(call top_stamp,2_2_floorplan_macro.odb,$(TOP_MACRO_INPUTS))
	$(call top_stamp,2_4_floorplan_pdn.odb,$(TOP_PDN_INPUTS))
	$(TOP_AFTER_SYNTH) $(call top_margin,FLOORPLAN) floorplan

top-place: top-floorplan
	$(call top_stamp,3_3_place_gp.odb,$(TOP_PLACE_INPUTS))
	$(call top_stamp,3_5_place_dp.odb,$(TOP_DETAIL_PLACE_INPUTS))
	$(TOP_AFTER_SYNTH) $(call top_margin,PLACE) place

# Constraints and taps of the placed top in every mode and corner.
top-early: top-place
	signoff run signoff/scl_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff/scl_top.early

top-cts: top-place
	$(call top_stamp,4_1_cts.odb,$(TOP_CTS_INPUTS))
	$(TOP_AFTER_SYNTH) $(call top_margin,CTS) cts

# Repair after global routing works on the worst fifth of the failing endpoints, as after the tree.
# TOP_DRT_ITERATIONS bounds the detailed router's passes: a pass over the whole top took 22 minutes on four threads.
TOP_DRT_ITERATIONS ?= 64
top-route: top-cts
	$(call top_stamp,5_1_grt.odb,$(TOP_GRT_INPUTS))
	$(TOP_AFTER_SYNTH) $(call top_margin,GRT) TNS_END_PERCENT=20 \
	  DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_ITERATIONS) route

top-final: top-route
	$(call top_stamp,6_1_fill.odb,$(TOP_FINAL_INPUTS))
	$(TOP_AFTER_SYNTH) $(call top_margin,DRT) finish

# HAND-OFF VIEWS
# LEF, one Liberty view a corner (each in its own session, from the SDC without drivers), netlist and SPEF.
top-views: top-final
	$(foreach corner,slow typical fast,$(TOP_AFTER_SYNTH) CORNERS=$(corner) SCL_VIEWS=1 \
	  RUN_SCRIPT=$(TOP_REPO)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) run &&) true
	test -s $(TOP_RESULTS)/6_final.v && test -s $(TOP_RESULTS)/6_final.spef && test -s $(TOP_RESULTS)/scl_top.lef

# PICTURE OF THE PLACED TOP
# The partition flow's picture script knows no partition or staging SRAM, so the top has its own.
top-picture: top-place
	echo 'read_db $(TOP_RESULTS)/3_place.odb; write_def $(TOP_WORK)/3_place.def' | openroad -no_init -exit
	mkdir -p $(TOP_REPO)/runs/pictures
	$(PYTHON_EXE) $(TOP_REPO)/scripts/scl_top_picture.py $(TOP_WORK)/3_place.def \
	  $(TOP_REPO)/runs/pictures/scl_top_placed.png --stripe-lef $(TOP_STRIPE_VIEWS)/scl_stripe.lef

# CI
# The top synthesized for the early sign-off. Without partition views the partition is a black box with its
# RTL's ports, read from the partition's own sources.
TOP_CI_WORK = $(TOP_REPO)/build/scl_top_ci
TOP_CI_VIEWS = $(if $(wildcard $(TOP_STRIPE_VIEWS)/scl_stripe_slow.lib),$(TOP_STRIPE_VIEWS))
top-ci-early: techsetup
	rm -rf $(TOP_CI_WORK)
	nice -n 10 timeout 15m $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(TOP_REPO)/flow/scl_top/config.mk WORK_HOME=$(TOP_CI_WORK) NUM_CORES=$(TOP_CORES) \
	  DONT_USE_CELLS="$(TOP_DONT_USE_SYNTH)" \
	  $(if $(TOP_CI_VIEWS),TOP_STRIPE_VIEWS=$(TOP_CI_VIEWS),TOP_STRIPE_BLACK_BOX=1 \
	  TOP_STRIPE_RTL="$(STRIPE_RTL_FILES)") $(TOP_CI_WORK)/results/asap7/scl_top/base/1_2_yosys.v
	signoff run signoff/scl_top.toml --early $(TOP_CI_WORK)/results/asap7/scl_top/base/1_2_yosys.v \
	  --out build/signoff/scl_top.early

# BUMP SOURCES
# The IR check's feed points follow the die and the M9 straps, so they are derived again with the geometry.
# top-sources-check compares the committed file with the geometry and checks every point against the final DEF.
top-sources: top-geometry
	cd $(TOP_REPO) && $(PYTHON) scripts/bump_sources.py --floorplan build/scl_top/floorplan/floorplan.mk \
	  --pdn flow/scl_top/pdn.tcl --out signoff/scl_top.sources.toml

top-sources-check: top-final
	cd $(TOP_REPO) && $(PYTHON) scripts/bump_sources.py --floorplan build/scl_top/floorplan/floorplan.mk \
	  --pdn flow/scl_top/pdn.tcl --layout $(TOP_RESULTS)/6_final.def --out build/scl_top/scl_top.sources.toml
	cmp $(TOP_REPO)/signoff/scl_top.sources.toml $(TOP_REPO)/build/scl_top/scl_top.sources.toml
