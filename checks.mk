# PROJECT CHECKS
# Each prints one line, CHECK NAME PASS|FAIL FIGURE LIMIT, and exits non-zero on a fail.
PYTHON ?= /usr/bin/python3
CHECK_RUN = cd $(CURDIR) && nice -n 10 $(PYTHON) scripts
CHECK_NAMES = xcheck latency slvt utilization channels ir-drop idle-power skew flat-timing stage-margin scan

.PHONY: checks check-selftest $(addprefix check-,$(CHECK_NAMES))

check-xcheck:
	$(CHECK_RUN)/check_xcheck.py

# Layout checks read the latest database of each level unless one is given.
CHECK_STRIPE_DB ?=
CHECK_TOP_DB ?=
check_db = $(if $(2),--$(1) $(abspath $(2)))

check-slvt:
	$(CHECK_RUN)/check_slvt.py $(call check_db,stripe,$(CHECK_STRIPE_DB)) $(call check_db,top,$(CHECK_TOP_DB))

check-utilization:
	$(CHECK_RUN)/check_utilization.py $(call check_db,stripe,$(CHECK_STRIPE_DB))

check-channels:
	$(CHECK_RUN)/check_channels.py $(call check_db,top,$(CHECK_TOP_DB))

# Sign-off reports: the bench's latency figure, and the workload and idle power runs of each level.
check-latency:
	$(CHECK_RUN)/check_latency.py

check-idle-power:
	$(CHECK_RUN)/check_idle_power.py

check-ir-drop:
	$(CHECK_RUN)/check_ir_drop.py

# Each stage's endpoint slacks (scripts/stage_endpoints.tcl, from the flow's hooks) against sign-off's final ones.
check-stage-margin:
	$(CHECK_RUN)/check_stage_margin.py

# Flat timing of both levels in sta, from sign-off's final netlists and SPEF (else the flow's).
check-skew:
	$(CHECK_RUN)/check_skew.py

check-flat-timing:
	$(CHECK_RUN)/check_flat_timing.py

# Scan shift through every chain of the stitched netlists, the partition alone and the top with its partitions.
CHECK_SCAN_ARGS ?=
check-scan:
	$(CHECK_RUN)/check_scan.py $(CHECK_SCAN_ARGS)

# Every check runs, and the target fails at the end if any failed.
checks:
	@failed=""; for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# SELF-TEST ON BAD INPUTS
# Each check must fail on its own small bad input under tests/checks/, by a measured figure and not because it
# could not run.
CHECK_BAD = tests/checks
check_expect_fail = out=$$($(1) 2>&1); status=$$?; echo "$$out" | tail -1; \
  if [ $$status -eq 0 ] || ! echo "$$out" | grep -q "^CHECK $(2) FAIL " || echo "$$out" | grep -q "^CHECK $(2) FAIL none "; then \
    echo "selftest: $(2) did not fail on its bad input"; exit 1; fi

check-selftest:
	@$(call check_expect_fail,$(CHECK_RUN)/check_xcheck.py --rtl $(CHECK_BAD)/xcheck/scl_top.v,xcheck)
	@$(call check_expect_fail,$(CHECK_RUN)/check_slvt.py --stripe $(CHECK_BAD)/slvt/stripe.json \
	  --top $(CHECK_BAD)/slvt/top.json,slvt)
	@$(call check_expect_fail,$(CHECK_RUN)/check_utilization.py --stripe $(CHECK_BAD)/utilization/stripe.json,utilization)
	@$(call check_expect_fail,$(CHECK_RUN)/check_channels.py --top $(CHECK_BAD)/channels/top.json,channels)
	@$(call check_expect_fail,$(CHECK_RUN)/check_latency.py --report $(CHECK_BAD)/latency/report.json,latency)
	@$(call check_expect_fail,$(CHECK_RUN)/check_idle_power.py \
	  $(foreach run,full idle,$(foreach level,top stripe,--$(run)-$(level) $(CHECK_BAD)/idle-power/$(run)_$(level).json)),idle-power)
	@$(call check_expect_fail,$(CHECK_RUN)/check_ir_drop.py --top $(CHECK_BAD)/ir-drop/top.json \
	  --stripe $(CHECK_BAD)/ir-drop/stripe.json,ir-drop)
	@$(call check_expect_fail,$(CHECK_RUN)/check_stage_margin.py --margins $(CHECK_BAD)/stage-margin/margins.toml \
	  --level scl_stripe --signoff-timing $(CHECK_BAD)/stage-margin/timing --reports $(CHECK_BAD)/stage-margin,stage-margin)
	@$(foreach name,skew flat-timing,$(call check_expect_fail,$(CHECK_RUN)/check_$(subst -,_,$(name)).py \
	  $(foreach level,top stripe,--$(level)-netlist $(CHECK_BAD)/$(name)/scl_$(level).v \
	  --$(level)-spef $(CHECK_BAD)/$(name)/scl_$(level).spef) --sdc '$(CHECK_BAD)/$(name)/scl_top_{mode}.sdc',$(name));)
	@mkdir -p build/checks/scan-selftest
	@out=$$($(CHECK_RUN)/check_scan.py --level scl_stripe --work build/checks/scan-selftest \
	  --stripe-netlist $(CHECK_BAD)/scan/scl_stripe.v --stripe-chains $(CHECK_BAD)/scan/scan_chains.rpt) \
	  || { echo "$$out"; echo "selftest: scan failed on its intact netlist"; exit 1; }; echo "$$out" | tail -1
	@sed 's/\.SI(chain5_hold)/.SI()/' $(CHECK_BAD)/scan/scl_stripe.v > build/checks/scan-selftest/scl_stripe.v
	@$(call check_expect_fail,$(CHECK_RUN)/check_scan.py --level scl_stripe --work build/checks/scan-selftest \
	  --stripe-netlist build/checks/scan-selftest/scl_stripe.v --stripe-chains $(CHECK_BAD)/scan/scan_chains.rpt,scan)
	@echo "selftest: every check failed on its bad input"
