ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ECO_WORK ?= $(ECO_ROOT)/build/eco_work
ECO_VARIANT ?= eco
ECO_TIMEOUT ?= 3h
ECO_CORES ?= 4
# A bound on each OpenROAD session's virtual memory, in GB, so that a runaway repair fails alone.
ECO_MEMORY ?= 24
FLOW_HOME ?= /opt/orfs/flow

# The router's passes are bounded, so that a route that does not converge fails instead of running on.
ECO_DRT_ITERATIONS ?= 20

# SOURCES
# The routed database of each level, one SPEF a corner (the final report's by default, or the ones that sign-off
# extracted under build/signoff/NAME/parasitics), and the violations that its detailed route left.
STRIPE_ECO_SOURCE ?= $(ECO_ROOT)/build/scl_stripe/results/asap7/scl_stripe/base
STRIPE_ECO_SPEF_SLOW ?= $(STRIPE_ECO_SOURCE)/6_final.spef
STRIPE_ECO_SPEF_FAST ?= $(STRIPE_ECO_SOURCE)/6_final.spef
STRIPE_ECO_SOURCE_DRC ?= $(ECO_ROOT)/build/scl_stripe/reports/asap7/scl_stripe/base/5_route_drc.rpt
TOP_ECO_SOURCE ?= $(ECO_ROOT)/build/scl_top/results/asap7/scl_top/base
TOP_ECO_SPEF_SLOW ?= $(TOP_ECO_SOURCE)/6_final.spef
TOP_ECO_SPEF_FAST ?= $(TOP_ECO_SOURCE)/6_final.spef
TOP_ECO_SOURCE_DRC ?= $(ECO_ROOT)/build/scl_top/reports/asap7/scl_top/base/5_route_drc.rpt
TOP_ECO_STRIPE_VIEWS ?= $(ECO_ROOT)/build/scl_stripe/results/asap7/scl_stripe/base

# SETTINGS
# The ECO repairs to the detailed-route margin, with the techsetup's hold margin and hold cells.
eco_setting = $(shell sed -n 's/^$(1) := //p' $(ECO_ROOT)/build/techsetup/techsetup.mk)
ECO_ORFS = nice -n 10 timeout $(ECO_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) \
  LAYER_PARASITICS_FILE=$(call eco_setting,TECHSETUP_RC_TCL) \
  DONT_USE_CELLS="$(call eco_setting,TECHSETUP_DONT_USE_CELLS)" \
  TECHSETUP_HOLD_CELLS="$(call eco_setting,TECHSETUP_HOLD_CELLS)" \
  HOLD_SLACK_MARGIN=$(call eco_setting,TECHSETUP_HOLD_MARGIN_PS) \
  SETUP_SLACK_MARGIN=$(call eco_setting,TECHSETUP_SETUP_MARGIN_DRT_PS) \
  ECO_DRT_ITERATIONS=$(ECO_DRT_ITERATIONS)
STRIPE_ECO_ORFS = $(ECO_ORFS) DESIGN_CONFIG=$(ECO_ROOT)/flow/scl_stripe/config.mk OR_SEED=7 \
  PLATFORM_TCL=$(ECO_ROOT)/flow/scl_stripe/suppressions.tcl
TOP_ECO_ORFS = $(ECO_ORFS) DESIGN_CONFIG=$(ECO_ROOT)/flow/scl_top/config.mk OR_SEED=11 \
  TOP_STRIPE_VIEWS=$(TOP_ECO_STRIPE_VIEWS)

# ECO ROUND
# $(1) design name, $(2) routed results folder, $(3) slow SPEF, $(4) fast SPEF, $(5) ORFS command, $(6) the
# source's routing violations. Without that report every violation after the ECO counts as new.
# The inputs are copied first, so that a rebuild of the source level cannot change them during the round. The
# ECO writes 6_1_fill.odb only when routing and timing pass, and ORFS's finish steps then give 6_final.
define eco_round
	test -s $(2)/6_final.odb
	rm -rf $(ECO_WORK)/source/$(1) $(ECO_WORK)/results/asap7/$(1)/$(ECO_VARIANT)
	mkdir -p $(ECO_WORK)/source/$(1)
	cp $(2)/6_final.odb $(ECO_WORK)/source/$(1)/6_final.odb
	cp $(3) $(ECO_WORK)/source/$(1)/slow.spef
	cp $(4) $(ECO_WORK)/source/$(1)/fast.spef
	if [ -f "$(6)" ]; then cp $(6) $(ECO_WORK)/source/$(1)/route_drc.rpt; fi
	ulimit -v $$(($(ECO_MEMORY) * 1048576)) && $(5) ECO_ODB=$(ECO_WORK)/source/$(1)/6_final.odb ECO_SPEF_SLOW=$(ECO_WORK)/source/$(1)/slow.spef \
	  ECO_SPEF_FAST=$(ECO_WORK)/source/$(1)/fast.spef ECO_SOURCE_DRC=$(ECO_WORK)/source/$(1)/route_drc.rpt RUN_SCRIPT=$(ECO_ROOT)/flow/common/eco.tcl \
	  RUN_LOG_NAME_STEM=eco run
	test -s $(ECO_WORK)/results/asap7/$(1)/$(ECO_VARIANT)/6_1_fill.odb
	cp $(ECO_WORK)/results/asap7/$(1)/$(ECO_VARIANT)/6_1_fill.sdc $(ECO_WORK)/results/asap7/$(1)/$(ECO_VARIANT)/6_final.sdc
	ulimit -v $$(($(ECO_MEMORY) * 1048576)) && $(5) do-6_report do-gds
	test -s $(ECO_WORK)/results/asap7/$(1)/$(ECO_VARIANT)/6_final.gds
	cat $(ECO_WORK)/reports/asap7/$(1)/$(ECO_VARIANT)/eco.rpt
	$(if $(filter 1,$(ECO_ADOPT)),$(call eco_adopt,$(1),$(2)))
endef

# ADOPTION
# With ECO_ADOPT=1 the round's final files replace the level's own, so that its views and sign-off read the
# repaired layout; the routed files before the ECO stay beside them as 6_route.*.
ECO_ADOPT ?= 1
ECO_FINAL_FILES = odb gds spef v def sdc
define eco_adopt
	if [ ! -f $(2)/6_route.odb ] || [ $(2)/6_1_fill.odb -nt $(2)/6_route.odb ]; then \
	  for kind in $(ECO_FINAL_FILES); do cp $(2)/6_final.$$kind $(2)/6_route.$$kind; done; fi
	for kind in $(ECO_FINAL_FILES); do cp $(ECO_WORK)/results/asap7/$(1)/$(ECO_VARIANT)/6_final.$$kind $(2)/6_final.$$kind; done
	touch $(2)/6_final.eco
endef

# A level's ECO round runs once after each new route: when its final files are newer than the last adoption.
eco_needed = [ ! -f $(1)/6_final.eco ] || [ $(1)/6_1_fill.odb -nt $(1)/6_final.eco ]

.PHONY: stripe-eco top-eco

stripe-eco: techsetup
	$(call eco_round,scl_stripe,$(STRIPE_ECO_SOURCE),$(STRIPE_ECO_SPEF_SLOW),$(STRIPE_ECO_SPEF_FAST),$(STRIPE_ECO_ORFS),$(STRIPE_ECO_SOURCE_DRC))

top-eco: techsetup
	$(call eco_round,scl_top,$(TOP_ECO_SOURCE),$(TOP_ECO_SPEF_SLOW),$(TOP_ECO_SPEF_FAST),$(TOP_ECO_ORFS),$(TOP_ECO_SOURCE_DRC))
