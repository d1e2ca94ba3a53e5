# SCL implementation: model, bench, flow and sign-off of scl_stripe and scl_top.

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all model cases test-model bench bench-stripe bench-top early ci signoff views clean-signoff

all: signoff

-include models/model.mk
-include flow/techsetup/techsetup.mk
-include flow/scl_stripe/stripe.mk
-include flow/scl_top/top.mk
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
signoff-stripe:
	$(SIGNOFF) run signoff/scl_stripe.toml -j 8

signoff-top:
	$(SIGNOFF) run signoff/scl_top.toml -j 8

# Idle power: the power check again, on the bench's idle run.
signoff-idle:
	$(SIGNOFF) run signoff/scl_stripe.toml -D workload=idle --only power --out build/signoff/scl_stripe-idle
	$(SIGNOFF) run signoff/scl_top.toml -D workload=idle --only power --out build/signoff/scl_top-idle
