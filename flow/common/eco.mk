ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ECO_WORK ?= $(ECO_ROOT)/build/eco_work
ECO_VARIANT ?= eco
ECO_TIMEOUT ?= 3h
ECO_CORES ?= 8
# A bound on each OpenROAD session's virtual memory, in GB, so that a runaway repair fails alone.
ECO_MEMORY ?= 24
FLOW_HOME ?= /opt/orfs/flow

# ECO_REROUTE=all routes every signal net again along its global route; changed routes only the nets whose pins
# changed or whose cells were added, resized or moved. On the top of run t7 the second stayed at 721 violations
# for 17 passes; a full route of that layout from scratch had reached 0.
ECO_REROUTE ?= all
# Both levels route the whole level again. With auto (see eco.tcl) the partition's round of run p15 changed 29
# cells and routed the 68 changed nets alone: the router's first pass over the partition took 23 minutes and
# left 1,557 violations, and the next two 622 and 597, as on t7. The top's round of the calibration run (t13)
# routed the whole top again in 81 minutes with no violation.
STRIPE_ECO_REROUTE ?= all
TOP_ECO_REROUTE ?= all
ECO_REROUTE_CELLS ?= 200
# The router's passes are bounded, so that a route that does not converge fails instead of running on. A full
# reroute is given the passes of the level's own detailed route.
ECO_DRT_ITERATIONS ?= $(if $(filter all,$(ECO_REROUTE)),64,20)

# Clock pins over ECO_CLOCK_SLEW_PS at the slow corner get a buffer for each cluster of ECO_CLOCK_SLEW_RADIUS um
# (see eco_clock_slew.tcl); 0 turns it off. Sign-off's 60 ps at TT read at most 0.95 of the slow slew on run t7.
ECO_CLOCK_SLEW_PS ?= 60
# The partition's register clock pins read 0.64 to 0.70 of their slow slew at TT wherever the slow one passed
# 50 ps (run p10, sign-off's extraction, 48 pins): the pin at 60.4 ps at TT read 86.2 ps at SS, and 27 pins over
# 60 ps at SS were all under 53 ps at TT. Its round starts at 80 ps at SS (56 ps at TT at the highest ratio).
STRIPE_ECO_CLOCK_SLEW_PS ?= 80
ECO_CLOCK_SLEW_CELL ?= BUFx4f_ASAP7_75t_R
ECO_CLOCK_SLEW_RADIUS ?= 25
# The round's OpenROAD script; another one serves for a trial of its first steps.
ECO_SCRIPT ?= $(ECO_ROOT)/flow/common/eco.tcl
# With ECO_ONLY_IF_NEEDED=1 a layout that already meets timing, slew and the clock-pin slew is left as it is.
ECO_ONLY_IF_NEEDED ?= 1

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
# The ECO repairs setup to ECO_SETUP_MARGIN, hold to its own margins with the techsetup's hold cells, and slew to
# ECO_SLEW_MARGIN percent under each limit, as the flow does (SLEW_MARGIN). The full reroute of the t7 round
# took setup at SS from +13.5 ps after the repair to -1.3 ps after extraction, and two slews that the repair had
# mended came back over their limit: the detailed-route margin (10 ps) is too small for a round that routes the
# level again.
ECO_SETUP_MARGIN ?= 30
ECO_SLEW_MARGIN ?= 20
# The round's hold margins cover what the flat session loses against each level alone on release 1.0: up to
# 8.1 ps at SS and 1.9 ps at FF on partition endpoints fed from a port, 5.8 ps at FF on the top (+2.25 ps flat
# against +8.07 ps). The round's own reading on the flow's extraction lay within 1.6 ps of sign-off, and below it.
ECO_HOLD_MARGIN_SLOW ?= 10
ECO_HOLD_MARGIN_FAST ?= 8
eco_setting = $(shell sed -n 's/^$(1) := //p' $(ECO_ROOT)/build/techsetup/techsetup.mk)
ECO_ORFS = nice -n 10 timeout $(ECO_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) \
  LAYER_PARASITICS_FILE=$(call eco_setting,TECHSETUP_RC_TCL) \
  DONT_USE_CELLS="$(call eco_setting,TECHSETUP_DONT_USE_CELLS)" \
  TECHSETUP_HOLD_CELLS="$(call eco_setting,TECHSETUP_HOLD_CELLS)" \
  HOLD_SLACK_MARGIN=$(call eco_setting,TECHSETUP_HOLD_MARGIN_PS) \
  ECO_HOLD_MARGIN_SLOW=$(ECO_HOLD_MARGIN_SLOW) ECO_HOLD_MARGIN_FAST=$(ECO_HOLD_MARGIN_FAST) \
  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_DRT_ITERATIONS=$(ECO_DRT_ITERATIONS) ECO_REROUTE=$(ECO_REROUTE) ECO_REROUTE_CELLS=$(ECO_REROUTE_CELLS) \
  ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) ECO_CLOCK_SLEW_CELL=$(ECO_CLOCK_SLEW_CELL) \
  ECO_CLOCK_SLEW_RADIUS=$(ECO_CLOCK_SLEW_RADIUS) ECO_ONLY_IF_NEEDED=$(ECO_ONLY_IF_NEEDED)
STRIPE_ECO_ORFS = $(ECO_ORFS) DESIGN_CONFIG=$(ECO_ROOT)/flow/scl_stripe/config.mk OR_SEED=7 \
  ECO_CLOCK_SLEW_PS=$(STRIPE_ECO_CLOCK_SLEW_PS) ECO_REROUTE=$(STRIPE_ECO_REROUTE) \
  PLATFORM_TCL=$(ECO_ROOT)/flow/scl_stripe/suppressions.tcl
# The top's round closes the partition gaps on M2 and M3 for its global route as the stage does (the stage's
# repair hook in the same file does not act, since the round calls no repair_timing_helper).
TOP_ECO_ORFS = $(ECO_ORFS) DESIGN_CONFIG=$(ECO_ROOT)/flow/scl_top/config.mk OR_SEED=11 \
  SCL_ECO_GRT_TCL=$(ECO_ROOT)/flow/scl_top/pre_global_route.tcl \
  ECO_REROUTE=$(TOP_ECO_REROUTE) TOP_STRIPE_VIEWS=$(TOP_ECO_STRIPE_VIEWS)

# ECO ROUND
# $(1) design name, $(2) routed results folder, $(3) slow SPEF, $(4) fast SPEF, $(5) ORFS command, $(6) the
# source's routing violations. Without that report every violation after the ECO counts as new.
# The inputs are copied first, so that a rebuild of the source level cannot change them during the round. The
# ECO writes 6_1_fill.odb only when routing and timing pass, and ORFS's finish steps then give 6_final.
define eco_round
	test -s $(2)/6_final.odb
	rm -rf $(ECO_WORK)/source/$(1)-$(ECO_VARIANT) $(ECO_WORK)/results/asap7/$(1)/$(ECO_VARIANT)
	mkdir -p $(ECO_WORK)/source/$(1)-$(ECO_VARIANT)
	cp $(2)/6_final.odb $(ECO_WORK)/source/$(1)-$(ECO_VARIANT)/6_final.odb
	cp $(3) $(ECO_WORK)/source/$(1)-$(ECO_VARIANT)/slow.spef
	cp $(4) $(ECO_WORK)/source/$(1)-$(ECO_VARIANT)/fast.spef
	if [ -f "$(6)" ]; then cp $(6) $(ECO_WORK)/source/$(1)-$(ECO_VARIANT)/route_drc.rpt; fi
	ulimit -v $$(($(ECO_MEMORY) * 1048576)) && $(5) ECO_ODB=$(ECO_WORK)/source/$(1)-$(ECO_VARIANT)/6_final.odb ECO_SPEF_SLOW=$(ECO_WORK)/source/$(1)-$(ECO_VARIANT)/slow.spef \
	  ECO_SPEF_FAST=$(ECO_WORK)/source/$(1)-$(ECO_VARIANT)/fast.spef ECO_SOURCE_DRC=$(ECO_WORK)/source/$(1)-$(ECO_VARIANT)/route_drc.rpt RUN_SCRIPT=$(ECO_SCRIPT) \
	  RUN_LOG_NAME_STEM=eco run
	if [ -f $(ECO_WORK)/results/asap7/$(1)/$(ECO_VARIANT)/eco_clean ]; then \
	  cat $(ECO_WORK)/reports/asap7/$(1)/$(ECO_VARIANT)/eco.rpt; touch $(2)/6_final.eco; \
	else \
	  test -s $(ECO_WORK)/results/asap7/$(1)/$(ECO_VARIANT)/6_1_fill.odb && \
	  cp $(ECO_WORK)/results/asap7/$(1)/$(ECO_VARIANT)/6_1_fill.sdc $(ECO_WORK)/results/asap7/$(1)/$(ECO_VARIANT)/6_final.sdc && \
	  (ulimit -v $$(($(ECO_MEMORY) * 1048576)) && $(5) do-6_report do-gds) && \
	  test -s $(ECO_WORK)/results/asap7/$(1)/$(ECO_VARIANT)/6_final.gds && \
	  cat $(ECO_WORK)/reports/asap7/$(1)/$(ECO_VARIANT)/eco.rpt $(if $(filter 1,$(ECO_ADOPT)),&& $(call eco_adopt_line,$(1),$(2))); \
	fi
endef

# ADOPTION
# With ECO_ADOPT=1 the round's final files replace the level's own, so that its views and sign-off read the
# repaired layout; the routed files before the ECO stay beside them as 6_route.*.
ECO_ADOPT ?= 1
ECO_FINAL_FILES = odb gds spef v def sdc
eco_adopt_line = { if [ ! -f $(2)/6_route.odb ] || [ $(2)/6_1_fill.odb -nt $(2)/6_route.odb ]; then \
  for kind in $(ECO_FINAL_FILES); do cp $(2)/6_final.$$kind $(2)/6_route.$$kind; done; fi; \
  for kind in $(ECO_FINAL_FILES); do cp $(ECO_WORK)/results/asap7/$(1)/$(ECO_VARIANT)/6_final.$$kind $(2)/6_final.$$kind; \
  done; touch $(2)/6_final.eco; }

# A level's ECO round runs once after each new route: when its final files are newer than the last adoption.
eco_needed = [ ! -f $(1)/6_final.eco ] || [ $(1)/6_1_fill.odb -nt $(1)/6_final.eco ]

.PHONY: stripe-eco top-eco

stripe-eco: techsetup
	$(call eco_round,scl_stripe,$(STRIPE_ECO_SOURCE),$(STRIPE_ECO_SPEF_SLOW),$(STRIPE_ECO_SPEF_FAST),$(STRIPE_ECO_ORFS),$(STRIPE_ECO_SOURCE_DRC))

top-eco: techsetup
	$(call eco_round,scl_top,$(TOP_ECO_SOURCE),$(TOP_ECO_SPEF_SLOW),$(TOP_ECO_SPEF_FAST),$(TOP_ECO_ORFS),$(TOP_ECO_SOURCE_DRC))
