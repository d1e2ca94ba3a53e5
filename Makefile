# SCL implementation: model, bench, flow and sign-off of scl_stripe and scl_top.

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all model cases test-model bench bench-stripe bench-top early ci signoff views clean-signoff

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

# REFERENCE MODEL
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

test-model:
	$(PYTHON) -m pytest -q model

# FUNCTION
bench-stripe:
	$(SIGNOFF) run signoff/scl_stripe.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_stripe_function

bench-top:
	$(SIGNOFF) run signoff/scl_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top_function

bench: bench-stripe bench-top

# CI
# The README's test command: model tests, lock, design and bench at both levels, the partition's flow through
# global placement with its floorplan and scan check, and the early sign-off of both levels.
ci: test-model bench check-xcheck check-selftest stripe-early top-ci-early

# SIGN-OFF
# Every level from its sources to GDS and views, then the sign-off command and the project's own checks. An ECO
# round that is not adopted leaves the routed layout as the level's final one. Each sign-off step runs even when
# an earlier one fails, and the target fails if any did.
signoff:
	$(MAKE) stripe-final
	if $(call eco_needed,$(STRIPE_RESULTS)); then $(MAKE) stripe-eco || echo "signoff: the partition's ECO round was not adopted"; fi
	$(MAKE) stripe-views top-final
	if $(call eco_needed,$(TOP_RESULTS)); then $(MAKE) top-eco || echo "signoff: the top's ECO round was not adopted"; fi
	$(MAKE) top-views
	status=0; \
	$(SIGNOFF) run signoff/scl_stripe.toml -j 8 || status=1; \
	$(SIGNOFF) run signoff/scl_top.toml -j 8 || status=1; \
	$(MAKE) signoff-idle || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

signoff-stripe:
	$(SIGNOFF) run signoff/scl_stripe.toml -j 8

signoff-top:
	$(SIGNOFF) run signoff/scl_top.toml -j 8

# Idle power: the power check again, on the bench's idle run.
signoff-idle:
	$(SIGNOFF) run signoff/scl_stripe.toml -D workload=test=idle,verilator+rand+reset+2,verilator+seed+2 -D window=idle --only power --out build/signoff/scl_stripe-idle
	$(SIGNOFF) run signoff/scl_top.toml -D workload=test=idle,verilator+rand+reset+2,verilator+seed+2 -D window=idle --only power --out build/signoff/scl_top-idle

# HAND-OFF VIEWS
# The top's GDS (partitions merged), abstract, timing views per corner, netlist, parasitics and constraints.
TOP_VIEW_DIR = build/scl_top/results/asap7/scl_top/base
views: top-views
	mkdir -p build/views
	cp $(TOP_VIEW_DIR)/6_final.gds build/views/scl_top.gds
	cp $(TOP_VIEW_DIR)/scl_top.lef build/views/scl_top.lef
	cp $(TOP_VIEW_DIR)/scl_top_slow.lib $(TOP_VIEW_DIR)/scl_top_typical.lib $(TOP_VIEW_DIR)/scl_top_fast.lib build/views/
	cp $(TOP_VIEW_DIR)/6_final.v build/views/scl_top.v
	cp $(TOP_VIEW_DIR)/6_final.spef build/views/scl_top.spef
	cp constraints/scl_top_func.sdc constraints/scl_top_shift.sdc build/views/
