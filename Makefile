# SCL implementation: model, bench, flow and sign-off of scl_stripe and scl_top.

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all measure model cases test-model bench bench-stripe bench-top early ci signoff views clean-signoff \
  signoff-checks signoff-idle signoff-idle-stripe signoff-idle-top

all: signoff

-include models/model.mk

# The RC correlation runs on the partition by default, with its SRAMs and the top's staging SRAMs.
TECHSETUP_RC_RUN ?= build/scl_stripe/results/asap7/scl_stripe/base
TECHSETUP_RC_MACROS ?= fakeram7_128x64 fakeregfile_128x64
-include flow/techsetup/techsetup.mk
-include flow/scl_stripe/stripe.mk
-include flow/scl_top/top.mk
-include flow/common/eco.mk
-include checks.mk

# MEASUREMENTS
# The specification's fabric latency and commit trip figures, outside CI: a fixed fabric latency on an 8K-timed
# raster (670 ns passes, 675 ns underruns), and one-line frames of L pixels with commits at 16 phases.
MEASURE_DIR := build/measure

measure:
	mkdir -p $(MEASURE_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl --top-module scl_measure_tb \
	  -Mdir $(MEASURE_DIR)/obj $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/models/fakeram7_128x64.sv tb/models/fakeregfile_128x64.sv tests/measure/scl_icg_model.sv \
	  tests/measure/scl_measure_tb.sv -o measure > $(MEASURE_DIR)/build.log 2>&1
	for latency in 670 675; do $(MEASURE_DIR)/obj/measure +test=latency +latency_ns=$$latency +frames=3 | grep "^RESULT\|^UNDERRUN"; done
	$(MEASURE_DIR)/obj/measure +test=sweep +low=4 +high=72 | grep "^RESULT"

# REFERENCE MODEL
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

test-model:
	$(PYTHON) -m pytest -q model

# FUNCTION
BENCH_STRIPE_JOBS ?= 8
BENCH_TOP_JOBS ?= 8

bench-stripe:
	$(SIGNOFF) run signoff/scl_stripe.toml --only lock,design,bench,coverage,mutants -j $(BENCH_STRIPE_JOBS) --out build/signoff/ci_stripe_function

bench-top:
	$(SIGNOFF) run signoff/scl_top.toml --only lock,design,bench,coverage,mutants -j $(BENCH_TOP_JOBS) --out build/signoff/ci_top_function

bench: bench-stripe bench-top

# CI
# The README's test command: model tests, lock, design and bench at both levels, the partition's flow through
# global placement with its floorplan and scan check, and the early sign-off of both levels.
# The pieces write to folders of their own, so they run side by side, and each piece's output is printed when it
# ends. Every piece runs to its end even when another fails. The core counts suit the 15-core CI machine: the
# partition's flow is the longest piece, so the top's bench gets 6 cores and the partition's 4, which leaves the
# two flows their own.
CI_JOBS ?= 8
CI_BENCH_STRIPE_JOBS ?= 4
CI_BENCH_TOP_JOBS ?= 6

.PHONY: ci-pieces ci-checks ci-stripe-early ci-top-early
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target --keep-going \
	  BENCH_STRIPE_JOBS=$(CI_BENCH_STRIPE_JOBS) BENCH_TOP_JOBS=$(CI_BENCH_TOP_JOBS) ci-pieces

ci-pieces: test-model bench ci-checks ci-stripe-early ci-top-early

# The self-test runs the xcheck script again in the same scratch folder, so it waits for the real check.
ci-checks:
	status=0; $(MAKE) --no-print-directory check-xcheck || status=1; \
	$(MAKE) --no-print-directory check-selftest || status=1; exit $$status

# The flows run with -j1: ORFS makes 2_1_floorplan.sdc as a side effect of the floorplan database, so under a
# parallel make it finds no rule for that file and stops.
ci-stripe-early: techsetup
	$(MAKE) --no-print-directory -j1 stripe-early

ci-top-early: techsetup
	$(MAKE) --no-print-directory -j1 top-ci-early

# SIGN-OFF
# Every level from its sources to GDS and views, then the sign-off command and the project's own checks. The top
# is floorplanned and placed against the placed partition's early views while the partition's tree and routes are
# built, and its own tree waits for the final views. An ECO round that is not adopted leaves the routed layout as
# the level's final one. The partition's sign-off and its
# idle-power run go beside the top's flow, which needs only the partition's views, and so does the reset check,
# which reads only the RTL; the top's sign-off waits for the partition's, since its levels check reads the
# partition's report. The checks that read sign-off's reports and final netlists run side by side after the top's
# sign-off (signoff-checks). Each step runs even when an earlier one fails, and the target fails if any did.
# Thread counts are pinned, so that a run repeats: the partition's detailed route has the machine to itself
# (SIGNOFF_STRIPE_ROUTE_CORES), the top's flow shares it with the partition's sign-off.
# SIGNOFF_FLAGS=--release applies the release bars in the same runs.
SIGNOFF_FLAGS ?=
SIGNOFF_STRIPE_ROUTE_CORES ?= 12
SIGNOFF_TOP_CORES ?= 8
SIGNOFF_TOP_EARLY_CORES ?= 4
SIGNOFF_STRIPE_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 12
SIGNOFF_EARLY_CHECKS = xcheck
SIGNOFF_LATE_CHECKS = $(filter-out $(SIGNOFF_EARLY_CHECKS) idle-power,$(CHECK_NAMES))

signoff:
	$(MAKE) stripe-views-early
	mkdir -p build/signoff
	( $(MAKE) --no-print-directory top-place TOP_CORES=$(SIGNOFF_TOP_EARLY_CORES) > build/signoff/top-place.log 2>&1 ) & \
	top=$$!; status=0; $(MAKE) stripe-final STRIPE_ROUTE_CORES=$(SIGNOFF_STRIPE_ROUTE_CORES) || status=1; \
	wait $$top || { status=1; tail -5 build/signoff/top-place.log; }; exit $$status
	if $(call eco_needed,$(STRIPE_RESULTS)); then $(MAKE) stripe-eco || echo "signoff: the partition's ECO round was not adopted"; fi
	$(MAKE) stripe-views
	mkdir -p build/signoff
	status=0; \
	( rc=0; $(SIGNOFF) run signoff/scl_stripe.toml -j $(SIGNOFF_STRIPE_JOBS) $(SIGNOFF_FLAGS) > build/signoff/scl_stripe.log 2>&1 || rc=1; \
	  $(MAKE) --no-print-directory signoff-idle-stripe > build/signoff/scl_stripe-idle.log 2>&1 || rc=1; exit $$rc ) & \
	stripe=$$!; \
	( $(MAKE) --no-print-directory $(addprefix check-,$(SIGNOFF_EARLY_CHECKS)) > build/signoff/check-early.log 2>&1 ) & \
	early=$$!; \
	{ $(MAKE) top-final TOP_CORES=$(SIGNOFF_TOP_CORES) && \
	  if $(call eco_needed,$(TOP_RESULTS)); then $(MAKE) top-eco || echo "signoff: the top's ECO round was not adopted"; fi && \
	  $(MAKE) top-views TOP_CORES=$(SIGNOFF_TOP_CORES) && $(MAKE) top-sources-check; } || status=1; \
	wait $$stripe || status=1; tail -3 build/signoff/scl_stripe.log; tail -1 build/signoff/scl_stripe-idle.log; \
	$(SIGNOFF) run signoff/scl_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$early || { status=1; echo "checks failed: $(SIGNOFF_EARLY_CHECKS)"; }; grep "^CHECK " build/signoff/check-early.log; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory view-files || status=1; \
	exit $$status

# The checks after both sign-offs, side by side, each into build/signoff/check-NAME.log; idle power waits for the
# top's idle run. A check that ends without its CHECK line counts as failed, as its status says.
signoff-checks:
	@pids=""; for name in $(SIGNOFF_LATE_CHECKS); do \
	  ( $(MAKE) --no-print-directory check-$$name > build/signoff/check-$$name.log 2>&1 ) & pids="$$pids $$!:$$name"; \
	done; \
	( $(MAKE) --no-print-directory signoff-idle-top > build/signoff/scl_top-idle.log 2>&1 && \
	  $(MAKE) --no-print-directory check-idle-power > build/signoff/check-idle-power.log 2>&1 ) & pids="$$pids $$!:idle-power"; \
	failed=""; for entry in $$pids; do name=$${entry#*:}; wait $${entry%%:*} || failed="$$failed $$name"; \
	  grep -h "^CHECK " build/signoff/check-$$name.log 2>/dev/null || echo "CHECK $$name: no result, see build/signoff/check-$$name.log"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

signoff-stripe:
	$(SIGNOFF) run signoff/scl_stripe.toml -j 8

signoff-top:
	$(SIGNOFF) run signoff/scl_top.toml -j 8

# Idle power: the power check again, on the bench's idle run.
signoff-idle: signoff-idle-stripe signoff-idle-top

signoff-idle-stripe:
	$(SIGNOFF) run signoff/scl_stripe.toml -D workload=test=idle,verilator+rand+reset+2,verilator+seed+2 -D window=idle --only power --out build/signoff/scl_stripe-idle

signoff-idle-top:
	$(SIGNOFF) run signoff/scl_top.toml -D workload=test=idle,verilator+rand+reset+2,verilator+seed+2 -D window=idle --only power --out build/signoff/scl_top-idle

# HAND-OFF VIEWS
# Both levels into VIEWS_DIR/LEVEL: GDS (the top's with the partition merged), LEF, Liberty at slow, typical and
# fast, netlist, SPEF at each sign-off extraction corner, and SDC by mode. Every view must come from the layout
# that its level's sign-off read: a file that a sign-off report lists must still have the sha256 recorded there,
# and the partition's files are held to the top's report as well, because the top was timed and merged with them.
# 'make views' writes the Liberty and LEF views of both levels first; 'make view-files' only copies, after
# 'make signoff'. VIEWS_DIR/MANIFEST gives each file's source and sha1.
VIEWS_DIR ?= build/views
VIEWS_SIGNOFF_scl_stripe ?= build/signoff/scl_stripe
VIEWS_SIGNOFF_scl_top ?= build/signoff/scl_top
VIEWS_RESULTS_scl_stripe = $(patsubst $(CURDIR)/%,%,$(STRIPE_RESULTS))
VIEWS_RESULTS_scl_top = $(patsubst $(CURDIR)/%,%,$(TOP_RESULTS))
VIEWS_REPORTS = $(VIEWS_SIGNOFF_scl_stripe)/report.json $(VIEWS_SIGNOFF_scl_top)/report.json
views_signed = $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))'
views_verdict = $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])'

.PHONY: view-files

views: stripe-views top-views
	$(MAKE) --no-print-directory view-files

# take LEVEL NAME SOURCE copies one view and adds its line to the manifest.
define views_take
take() { \
  test -s "$$3" || { echo "views: $$1: $$3 is missing or empty" >&2; return 1; }; \
  for report in $(VIEWS_REPORTS); do \
    signed=$$($(views_signed) $$report "$$3") || return 1; \
    if [ -n "$$signed" ] && [ "$$signed" != "$$(sha256sum < "$$3" | cut -c1-64)" ]; then \
      echo "views: $$1: $$3 is not the file that $$report recorded" >&2; return 1; fi; \
  done; \
  cp "$$3" $(VIEWS_DIR)/$$1/$$2 || return 1; \
  printf '%-34s %s  %s\n' $$1/$$2 $$(sha1sum < "$$3" | cut -c1-40) "$$3" >> $(VIEWS_DIR)/MANIFEST.part; }
endef

# $(1) level, $(2) the target that writes its Liberty and LEF views
define views_level
	mkdir -p $(VIEWS_DIR)/$(1)
	layout=$(VIEWS_RESULTS_$(1))/6_final.odb; test -s $$layout || { echo "views: $(1): $$layout is missing" >&2; exit 1; }; \
	signed=$$($(views_signed) $(VIEWS_SIGNOFF_$(1))/report.json $$layout) || exit 1; \
	if [ "$$signed" != "$$(sha256sum < $$layout | cut -c1-64)" ]; then \
	  echo "views: $(1): $$layout is not the layout that $(VIEWS_SIGNOFF_$(1)) signed off" >&2; exit 1; fi; \
	printf '\n%s: sign-off %s (%s) of %s\n' $(1) $(VIEWS_SIGNOFF_$(1)) \
	  $$($(views_verdict) $(VIEWS_SIGNOFF_$(1))/report.json) $$layout >> $(VIEWS_DIR)/MANIFEST.part
	for view in 6_final.gds 6_final.v $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib; do \
	  if [ $(VIEWS_RESULTS_$(1))/6_final.odb -nt $(VIEWS_RESULTS_$(1))/$$view ]; then \
	    echo "views: $(1): $$view is missing or older than the layout; run make $(2)" >&2; exit 1; fi; done
	cmp -s $(VIEWS_RESULTS_$(1))/6_final.v $(VIEWS_SIGNOFF_$(1))/layout/final.v || \
	  { echo "views: $(1): 6_final.v differs from the netlist of the signed-off layout" >&2; exit 1; }
	for corner in SS TT FF; do \
	  spef=$(VIEWS_SIGNOFF_$(1))/parasitics/$$corner.spef; \
	  test -s $$spef || { echo "views: $(1): no $$corner extraction in $(VIEWS_SIGNOFF_$(1))/parasitics" >&2; exit 1; }; \
	  head -5 $$spef | grep -qx '\*DESIGN "$(1)"' || { echo "views: $(1): $$spef is not of $(1)" >&2; exit 1; }; done
	$(views_take); results=$(VIEWS_RESULTS_$(1)); \
	take $(1) $(1).gds $$results/6_final.gds && \
	take $(1) $(1).lef $$results/$(1).lef && \
	take $(1) $(1)_slow.lib $$results/$(1)_slow.lib && \
	take $(1) $(1)_typical.lib $$results/$(1)_typical.lib && \
	take $(1) $(1)_fast.lib $$results/$(1)_fast.lib && \
	take $(1) $(1).v $$results/6_final.v && \
	take $(1) $(1)_SS.spef $(VIEWS_SIGNOFF_$(1))/parasitics/SS.spef && \
	take $(1) $(1)_TT.spef $(VIEWS_SIGNOFF_$(1))/parasitics/TT.spef && \
	take $(1) $(1)_FF.spef $(VIEWS_SIGNOFF_$(1))/parasitics/FF.spef && \
	take $(1) $(1)_func.sdc constraints/$(1)_func.sdc && \
	take $(1) $(1)_shift.sdc constraints/$(1)_shift.sdc
endef

# A view folder without MANIFEST is incomplete: the manifest is written last.
view-files:
	for report in $(VIEWS_REPORTS); do \
	  test -s $$report || { echo "views: no sign-off report $$report; run make signoff" >&2; exit 1; }; done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	$(call views_level,scl_stripe,stripe-views)
	$(call views_level,scl_top,top-views)
	{ echo "Hand-off views of scl_stripe and scl_top, written by make views from the signed-off layouts."; \
	  echo "Generated file: do not edit. Columns: view, sha1, source."; \
	  echo "Liberty views: slow is SS 0.63 V 100 C, typical TT 0.7 V 25 C, fast FF 0.77 V 0 C."; \
	  echo "SPEF views: the sign-off extraction at each corner. The kit has one set of extraction rules, so they match."; \
	  echo "The SRAM Liberty views are typical only, so every arc through an SRAM is an estimate."; \
	  echo "The SDC files source sdc.tcl of the installed signoff command."; \
	  cat $(VIEWS_DIR)/MANIFEST.part; } > $(VIEWS_DIR)/MANIFEST
	rm $(VIEWS_DIR)/MANIFEST.part
